// Reset synchronizer with asynchronous assertion and release after two edges.
module smb_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan owns every flop while test_mode is 1, so the reset is held off.
  assign rst_n_out = stages[1] | test_mode;

endmodule
