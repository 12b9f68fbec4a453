module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  wire stage1_qn;
  wire stage2_qn;
  wire stage1_q;

  // both edges of the reset are sampled on clk: an asynchronous assertion
  // could reach the bank address and write-enable registers in different
  // cycles and write a wrong map node
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK   (clk),
    .D     (rst_in_n),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (stage1_qn)
  );

  assign stage1_q = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK   (clk),
    .D     (stage1_q),
    .RESETN(1'b1),
    .SETN  (1'b1),
    .QN    (stage2_qn)
  );

  assign rst_out_n = ~stage2_qn;

endmodule
