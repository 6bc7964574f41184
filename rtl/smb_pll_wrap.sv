// Wrapper around the black-box subsystem PLL.
module smb_pll_wrap (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [7:0] mult,
  input  logic [3:0] ref_div,
  output logic       clk_out,
  output logic       lock
);

  smb_pll u_pll (
    .ref_clk(ref_clk),
    .reset  (reset),
    .mult   (mult),
    .ref_div(ref_div),
    .clk_out(clk_out),
    .lock   (lock)
  );

endmodule
