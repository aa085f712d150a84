module ofe_clock_mux (
  input  clk_func,
  input  clk_test,
  input  select_test,
  output clk_out
);

  // library cells, so that a constant select leaves one clock arc and no gating check
  wire select_func;

  INVx1_ASAP7_75t_R u_invert (
    .A(select_test),
    .Y(select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y(clk_out)
  );

endmodule
