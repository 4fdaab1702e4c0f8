module rtr_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The select reaches the and-or cell directly and inverted, so a change of it while either
  // clock is high can cut a pulse. test_mode is a mode pin and changes only with both resets
  // asserted, and the reset that follows clears what such a pulse disturbs.
  assign select_func = ~select_test;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
