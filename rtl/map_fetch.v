module map_fetch (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         lookup_valid,
  input  wire [11:0]  lookup_u_r,
  input  wire [11:0]  lookup_u_y,
  input  wire [10:0]  lookup_u_z,

  input  wire         map_write_valid,
  output reg          map_write_ready,
  input  wire [124:0] map_write_packet,

  output reg          corner_valid,
  output reg  [239:0] corner_words,
  output reg  [2:0]   cell_parity,
  output reg  [7:0]   fraction_r,
  output reg  [7:0]   fraction_y,
  output reg  [7:0]   fraction_z
);

  // hop register
  reg        hop_valid;
  reg [11:0] hop_u_r;
  reg [11:0] hop_u_y;
  reg [10:0] hop_u_z;
  wire       hop_clk;

  clock_gate u_hop_gate (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (hop_clk)
  );

  always @(posedge hop_clk) begin
    hop_u_r <= lookup_u_r;
    hop_u_y <= lookup_u_y;
    hop_u_z <= lookup_u_z;
  end

  always @(posedge clk) begin
    if (!rst_n)
      hop_valid <= 1'b0;
    else
      hop_valid <= lookup_valid;
  end

  // map write holding register
  // ready is registered, so it looks one cycle ahead. It stays high while the
  // held write drains next cycle, which only a lookup presented now can prevent.
  reg         write_pending;
  reg [124:0] write_packet;
  wire        write_accept;
  wire        write_grant;
  wire        write_pending_next;
  wire        write_clk;

  assign write_accept = map_write_valid & map_write_ready;
  assign write_grant = write_pending & ~hop_valid;
  assign write_pending_next = write_accept | (write_pending & hop_valid);

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_accept),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always @(posedge write_clk) begin
    write_packet <= map_write_packet;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      map_write_ready <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
      map_write_ready <= ~(write_pending_next & lookup_valid);
    end
  end

  // write nodes
  wire [1:0]  node_count;
  wire [40:0] node [0:2];
  wire [2:0]  node_used;
  wire [2:0]  node_bank [0:2];
  wire [7:0]  node_address [0:2];
  wire [29:0] node_word [0:2];

  assign node_count = write_packet[124:123];
  assign node[0] = write_packet[122:82];
  assign node[1] = write_packet[81:41];
  assign node[2] = write_packet[40:0];
  assign node_used[0] = node_count != 2'd0;
  assign node_used[1] = node_count[1];
  assign node_used[2] = node_count == 2'd3;

  genvar k;
  for (k = 0; k < 3; k = k + 1) begin : node_decode
    assign node_bank[k] = {node[k][37], node[k][33], node[k][30]};
    assign node_address[k] = {node[k][40:38], node[k][36:34], node[k][32:31]};
    assign node_word[k] = {node[k][9:0], node[k][19:10], node[k][29:20]};
  end

  // granted write data
  // the three node words are registered once and steered to the banks after
  // the register, which leaves only the node select at each bank
  reg  [89:0] granted_words;
  wire        grant_clk;

  clock_gate u_grant_gate (
    .clk        (clk),
    .enable     (write_grant),
    .test_enable(scan_en),
    .gated_clk  (grant_clk)
  );

  always @(posedge grant_clk) begin
    granted_words <= {node_word[2], node_word[1], node_word[0]};
  end

  // lookup cell
  wire [3:0] cell_r;
  wire [3:0] cell_y;
  wire [2:0] cell_z;
  wire [2:0] r_above;
  wire [2:0] y_above;
  wire [1:0] z_above;

  assign cell_r = hop_u_r[11:8];
  assign cell_y = hop_u_y[11:8];
  assign cell_z = hop_u_z[10:8];

  // an odd cell takes its upper corner from the next even node
  assign r_above = cell_r[3:1] + {2'b00, cell_r[0]};
  assign y_above = cell_y[3:1] + {2'b00, cell_y[0]};
  assign z_above = cell_z[2:1] + {1'b0, cell_z[0]};

  // banks
  wire [31:0]  read_data [0:7];
  wire [239:0] bank_words;
  wire [15:0]  unused_read_bits;

  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : bank
    localparam [2:0] PARITY = b;

    wire        hit0;
    wire        hit1;
    wire        hit2;
    wire        write_hit;
    wire        access;
    wire [7:0]  lookup_address;
    wire [7:0]  write_address;
    wire        bank_clk;
    reg         chip_enable;
    reg         write_enable;
    reg  [7:0]  address;
    reg  [1:0]  write_node;
    wire [29:0] write_data;

    assign hit0 = node_used[0] & (node_bank[0] == PARITY);
    assign hit1 = node_used[1] & (node_bank[1] == PARITY);
    assign hit2 = node_used[2] & (node_bank[2] == PARITY);
    assign write_hit = hit0 | hit1 | hit2;

    // the higher node of a packet wins a shared bank
    assign write_address = hit2 ? node_address[2] : (hit1 ? node_address[1] : node_address[0]);

    assign lookup_address[7:5] = PARITY[2] ? cell_r[3:1] : r_above;
    assign lookup_address[4:2] = PARITY[1] ? cell_y[3:1] : y_above;
    assign lookup_address[1:0] = PARITY[0] ? cell_z[2:1] : z_above;

    assign access = hop_valid | (write_pending & write_hit);

    clock_gate u_bank_gate (
      .clk        (clk),
      .enable     (access),
      .test_enable(scan_en),
      .gated_clk  (bank_clk)
    );

    always @(posedge bank_clk) begin
      address <= hop_valid ? lookup_address : write_address;
      write_node <= {hit2, hit1 & ~hit2};
    end

    // enables of all banks share one synchronous reset, so a reset never
    // leaves part of a write behind
    always @(posedge clk) begin
      if (!rst_n) begin
        chip_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        chip_enable <= access;
        write_enable <= write_grant & write_hit;
      end
    end

    assign write_data = write_node[1] ? granted_words[89:60] : (write_node[0] ? granted_words[59:30] : granted_words[29:0]);

    sram_256x32 u_bank (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  ({2'b00, write_data}),
      .read_data   (read_data[b])
    );

    assign bank_words[b*30 +: 30] = read_data[b][29:0];
    assign unused_read_bits[b*2 +: 2] = read_data[b][31:30];
  end

  // lookup side band through the bank access
  reg       issue_valid;
  reg [2:0] issue_parity;
  reg [7:0] issue_fraction_r;
  reg [7:0] issue_fraction_y;
  reg [7:0] issue_fraction_z;
  reg       return_valid;
  reg [2:0] return_parity;
  reg [7:0] return_fraction_r;
  reg [7:0] return_fraction_y;
  reg [7:0] return_fraction_z;
  wire      issue_clk;
  wire      return_clk;
  wire      gather_clk;

  clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (hop_valid),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_parity <= {cell_r[0], cell_y[0], cell_z[0]};
    issue_fraction_r <= hop_u_r[7:0];
    issue_fraction_y <= hop_u_y[7:0];
    issue_fraction_z <= hop_u_z[7:0];
  end

  clock_gate u_return_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .gated_clk  (return_clk)
  );

  always @(posedge return_clk) begin
    return_parity <= issue_parity;
    return_fraction_r <= issue_fraction_r;
    return_fraction_y <= issue_fraction_y;
    return_fraction_z <= issue_fraction_z;
  end

  // gather register
  // the bank outputs cross up to 60 um of wire, so read data goes straight into
  // the gather flops and the corner reorder waits for the interpolator
  clock_gate u_gather_gate (
    .clk        (clk),
    .enable     (return_valid),
    .test_enable(scan_en),
    .gated_clk  (gather_clk)
  );

  always @(posedge gather_clk) begin
    corner_words <= bank_words;
    cell_parity <= return_parity;
    fraction_r <= return_fraction_r;
    fraction_y <= return_fraction_y;
    fraction_z <= return_fraction_z;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      return_valid <= 1'b0;
      corner_valid <= 1'b0;
    end else begin
      issue_valid <= hop_valid;
      return_valid <= issue_valid;
      corner_valid <= return_valid;
    end
  end

endmodule
