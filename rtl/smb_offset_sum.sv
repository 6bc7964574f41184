// End of the count chain: running sum of row counts for m_axis_offset.
module smb_offset_sum
  import smb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cnt_in_valid,
  output logic        cnt_in_ready,
  input  logic [21:0] cnt_in_data,

  output logic [63:0] m_axis_offset_tdata,
  output logic [7:0]  m_axis_offset_tkeep,
  output logic        m_axis_offset_tlast,
  output logic        m_axis_offset_tvalid,
  input  logic        m_axis_offset_tready
);

  // A window holds at most four entries in every chunk of every lane.
  localparam int SUM_BITS = $clog2(LANES * CHUNKS * 4 + 1);
  localparam int BEATS = ROWS / 2;
  localparam int BEAT_BITS = $clog2(BEATS);

  typedef struct packed {
    logic [SUM_BITS-1:0] low;
    logic [SUM_BITS-1:0] high;
    logic                last;
  } out_beat_t;

  // INPUT BUFFER
  logic [1:0]       in_fill;
  logic [1:0]       in_fill_next;
  logic [1:0][21:0] in_slot;
  logic             in_push;
  logic             in_pop;

  assign in_push = cnt_in_valid & cnt_in_ready;
  assign in_fill_next = in_fill + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fill <= '0;
      cnt_in_ready <= 1'b0;
    end else begin
      in_fill <= in_fill_next;
      cnt_in_ready <= in_fill_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && in_fill == 2'd2) begin
      in_slot[0] <= in_slot[1];
    end else if (in_push && in_fill - 2'(in_pop) == 2'd0) begin
      in_slot[0] <= cnt_in_data;
    end
    if (in_push && in_fill - 2'(in_pop) == 2'd1) begin
      in_slot[1] <= cnt_in_data;
    end
  end

  // RUNNING SUM
  logic [SUM_BITS-1:0]         sum;
  logic [SUM_BITS-1:0]         low_row;
  logic [SUM_BITS-1:0]         high_row;
  logic [BEAT_BITS-1:0]        beat;
  logic                        final_due;    // offset 2,048 still to send
  logic                        out_room;
  logic                        emit;
  out_beat_t                   emit_beat;

  assign low_row = SUM_BITS'(in_slot[0][10:0]);
  assign high_row = SUM_BITS'(in_slot[0][21:11]);
  assign in_pop = out_room && !final_due && in_fill != 2'd0;
  assign emit = out_room && (final_due || in_fill != 2'd0);

  always_comb begin
    emit_beat.low = sum;
    emit_beat.high = final_due ? '0 : sum + low_row;
    emit_beat.last = final_due;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      beat <= '0;
      final_due <= 1'b0;
    end else if (final_due && out_room) begin
      sum <= '0;
      final_due <= 1'b0;
    end else if (in_pop) begin
      sum <= sum + low_row + high_row;
      beat <= beat + 1'b1;
      if (beat == BEAT_BITS'(BEATS - 1)) begin
        final_due <= 1'b1;
      end
    end
  end

  // OUTPUT SKID BUFFER
  out_beat_t out_main;
  out_beat_t out_spare;
  logic      main_valid;
  logic      spare_valid;

  assign out_room = !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!main_valid || m_axis_offset_tready) begin
      main_valid <= spare_valid || emit;
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || m_axis_offset_tready) begin
      out_main <= spare_valid ? out_spare : emit_beat;
    end
    if (emit && main_valid && !m_axis_offset_tready) begin
      out_spare <= emit_beat;
    end
  end

  assign m_axis_offset_tdata = {32'(out_main.high), 32'(out_main.low)};
  assign m_axis_offset_tkeep = out_main.last ? 8'h0f : 8'hff;
  assign m_axis_offset_tlast = out_main.last;

  // The reset is asserted without a clock edge, so valid falls with it at once.
  assign m_axis_offset_tvalid = main_valid & rst_n;

endmodule
