// Skid-buffered register for the nonzero stream, holding the window end until every lane has compacted.
module smb_input_stage
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_present,
  output logic         out_last,
  input  logic [LANES-1:0] lane_done,
  output logic         window_taken,
  input  logic         test_mode
);

  // STATE
  logic             ready_q;        // tready before the reset gate
  logic             main_valid;
  logic             main_last;
  logic [3:0]       main_present;
  logic [255:0]     main_data;
  logic             skid_valid;
  logic             skid_last;
  logic [3:0]       skid_present;
  logic [255:0]     skid_data;
  logic             end_pending;    // tlast taken, lanes not all done
  logic [LANES-1:0] lane_finished;

  // HANDSHAKE
  logic            accept;
  logic            load_main;
  logic            load_skid;
  logic            main_valid_next;
  logic            skid_valid_next;
  logic            end_pending_next;
  logic            all_finished;
  logic [3:0]      beat_present;

  // The ready output must fall with the asynchronous reset, before any clock edge.
  assign s_axis_tready = ready_q & rst_n;
  assign out_valid     = main_valid & rst_n;
  assign out_data      = main_data;
  assign out_present   = main_present;
  assign out_last      = main_last;

  assign accept    = s_axis_tvalid & s_axis_tready;
  assign load_main = (~main_valid | out_ready) & (skid_valid | accept);
  assign load_skid = accept & main_valid & ~out_ready;

  assign main_valid_next  = (main_valid & ~out_ready) | skid_valid | accept;
  assign skid_valid_next  = (skid_valid | accept) & main_valid & ~out_ready;
  assign all_finished     = &lane_finished;
  assign end_pending_next = (end_pending & ~all_finished) | (accept & s_axis_tlast);

  // RECORD PRESENCE
  for (genvar record = 0; record < 4; record++) begin : g_present
    assign beat_present[record] = &s_axis_tkeep[8*record +: 8];
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b1;
      main_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      end_pending   <= 1'b0;
      lane_finished <= '0;
      window_taken  <= 1'b0;
    end else begin
      ready_q       <= ~skid_valid_next & ~end_pending_next;
      main_valid    <= main_valid_next;
      skid_valid    <= skid_valid_next;
      end_pending   <= end_pending_next;
      window_taken  <= accept & s_axis_tlast;
      if (all_finished) begin
        lane_finished <= '0;
      end else begin
        lane_finished <= lane_finished | lane_done;
      end
    end
  end

  // BEAT REGISTERS
  // Both beat registers sit behind clock gates, so they need no hold multiplexer.
  logic main_clk;
  logic skid_clk;

  smb_clock_gate u_main_gate (
    .clk        (clk),
    .enable     (load_main | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (main_clk)
  );

  smb_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (load_skid | ~rst_n),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_data    <= skid_data;
      main_present <= skid_present;
      main_last    <= skid_last;
    end else begin
      main_data    <= s_axis_tdata;
      main_present <= beat_present;
      main_last    <= s_axis_tlast;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data    <= s_axis_tdata;
    skid_present <= beat_present;
    skid_last    <= s_axis_tlast;
  end

endmodule
