module clock_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire select_test,
  output wire clk_out
);

  wire select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_L u_mux (
    .A1(func_clk),
    .A2(select_n),
    .B1(test_clk),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule
