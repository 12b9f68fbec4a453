// the kit's SRAM models OR a write into the old word, so these replace them
module fakeram7_256x32 (output reg [31:0] rd_out, input [7:0] addr_in, input we_in,
                        input [31:0] wd_in, input clk, input ce_in);
  reg [31:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else rd_out <= 'x;
endmodule

module fakeram_256x64 (output reg [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
  reg [63:0] mem [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else rd_out <= 'x;
endmodule
