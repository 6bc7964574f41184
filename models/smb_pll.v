// Behavioural model of the subsystem PLL for simulation only.
`timescale 1ns/1ps

module smb_pll (
  input  wire       ref_clk,
  input  wire       reset,
  input  wire [7:0] mult,
  input  wire [3:0] ref_div,
  output wire       clk_out,
  output reg        lock
);

  localparam real REF_PERIOD = 10.0;  // ns, 100 MHz reference
  localparam integer LOCK_CYCLES = 128;

  real half_period;
  reg oscillator;
  integer ref_count;

  // OUTPUT CLOCK
  // A zero setting, which only a random start state gives, runs the
  // oscillator at the reference rate instead of stopping the simulation.
  always @(*) begin
    if (mult == 8'd0 || ref_div == 4'd0)
      half_period = REF_PERIOD / 2.0;
    else
      half_period = REF_PERIOD * ref_div / (2.0 * mult);
  end

  // The oscillator restarts low on every release so the first period is whole.
  always begin
    oscillator = 1'b0;
    wait (reset === 1'b0);
    while (reset === 1'b0) begin
      #(half_period);
      oscillator = ~oscillator;
    end
  end

  assign clk_out = oscillator & (reset === 1'b0);

  // LOCK
  always @(posedge ref_clk or posedge reset) begin
    if (reset) begin
      ref_count <= 0;
      lock <= 1'b0;
    end else if (ref_count < LOCK_CYCLES) begin
      ref_count <= ref_count + 1;
      lock <= (ref_count == LOCK_CYCLES - 1);
    end
  end

  // SETTINGS CHECKS
  always @(mult or ref_div) begin
    assert (reset !== 1'b0)
      else $error("smb_pll: mult or ref_div changed while the PLL runs");
  end

  always @(negedge reset) begin
    assert (mult != 8'd0 && ref_div != 4'd0)
      else $error("smb_pll: mult and ref_div must be nonzero");
  end

endmodule
