// Test clock mux at the root of the core clock tree.
module smb_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = ~select;

  // A kit cell keeps the mux pins fixed for the clock constraints.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_function),
    .A2(select_n),
    .B1(clk_test),
    .B2(select),
    .Y (clk_out)
  );

endmodule
