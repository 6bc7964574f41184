// PLL stand-in for the register crossing run, at the core clock's rate with a short lock.
`timescale 1ns/1ps

module smb_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [7:0] mult,
  input  wire [3:0] ref_div,
  output reg        clk_out,
  output reg        lock
);

  localparam real HALF_PERIOD = 0.588;  // ns, 850 MHz
  localparam int LOCK_CYCLES = 8;

  int ref_count;

  initial begin
    clk_out = 1'b0;
    forever begin
      wait (reset === 1'b0);
      #(HALF_PERIOD) clk_out = (reset === 1'b0) ? ~clk_out : 1'b0;
    end
  end

  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      ref_count <= 0;
      lock <= 1'b0;
    end else if (ref_count < LOCK_CYCLES) begin
      ref_count <= ref_count + 1;
      lock <= ref_count == LOCK_CYCLES - 1;
    end
  end

endmodule
