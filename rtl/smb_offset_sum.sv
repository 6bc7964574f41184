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

  // OUTPUT BUFFER
  // Two beats written and read in turn, so the late ready input only moves
  // the read pointer and the fill.
  out_beat_t [1:0] out_slot;
  out_beat_t       out_beat;
  logic [1:0]      out_fill;
  logic            out_write;     // slot of the next emit
  logic            out_read;      // slot on the port
  logic            out_take;

  assign out_room = !out_fill[1];
  assign out_take = out_fill != 2'd0 && m_axis_offset_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_fill <= '0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_fill <= out_fill + 2'(emit) - 2'(out_take);
      out_write <= out_write ^ emit;
      out_read <= out_read ^ out_take;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_slot[out_write] <= emit_beat;
    end
  end

  assign out_beat = out_slot[out_read];

  assign m_axis_offset_tdata = {32'(out_beat.high), 32'(out_beat.low)};
  // The output slots have no reset, so tkeep and tlast are held at 0 while
  // no beat is offered, to keep them known after reset.
  assign m_axis_offset_tkeep = !m_axis_offset_tvalid ? 8'h00 : out_beat.last ? 8'h0f : 8'hff;
  assign m_axis_offset_tlast = out_beat.last && m_axis_offset_tvalid;

  // The reset is asserted without a clock edge, so valid falls with it at once.
  assign m_axis_offset_tvalid = out_fill != 2'd0 && rst_n;

endmodule
