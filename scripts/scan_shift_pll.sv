// Silent PLL for shift runs, where the test clock mux selects the reference.
module smb_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [7:0] mult,
  input  wire [3:0] ref_div,
  output wire       clk_out,
  output wire       lock
);

  // Shifting moves random bits through the PLL settings and its hold bit,
  // which would restart and stop the behavioural model, so keep it still.
  assign clk_out = 1'b0;
  assign lock = 1'b0;

endmodule
