// End of the collect chain: repacks entries into full pair beats for m_axis_nz.
module smb_merger
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic [255:0] chain_in_data,
  input  logic [2:0]   chain_in_count,
  input  logic [3:0]   chain_in_eog,
  input  logic [7:0]   chain_in_empty,
  input  logic [1:0]   tail_in_ready,     // input buffers of the last two stages

  output logic [255:0] m_axis_nz_tdata,
  output logic [31:0]  m_axis_nz_tkeep,
  output logic         m_axis_nz_tlast,
  output logic         m_axis_nz_tvalid,
  input  logic         m_axis_nz_tready
);

  localparam int ENTRY = 53;

  typedef logic [ENTRY-1:0] entry_t;

  typedef struct packed {
    entry_t [3:0] entry;
    logic [2:0]   count;
    logic [3:0]   eog;
    logic [7:0]   empty;
  } chain_beat_t;

  typedef struct packed {
    entry_t [3:0] entry;
    logic [3:0]   present;
    logic         last;
  } out_beat_t;

  // INPUT BUFFER
  // Two beats behind a registered ready, because the last stage sits in a
  // partition across a long wire. A pop only moves the read pointer, so it
  // never reaches the slots' enables.
  chain_beat_t       in_beat;
  chain_beat_t [1:0] in_slot;
  logic [1:0]        in_fill;
  logic [1:0]        in_fill_next;
  logic              in_write;      // slot of the next beat
  logic              in_read;       // slot of the head
  logic              in_push;
  logic              in_pop;

  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign in_beat.entry[k] = {chain_in_data[64*k+32 +: 32], chain_in_data[64*k +: 21]};
  end
  assign in_beat.count = chain_in_count;
  assign in_beat.eog = chain_in_eog;
  assign in_beat.empty = chain_in_empty;

  assign in_push = chain_in_valid & chain_in_ready;
  assign in_fill_next = in_fill + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fill <= '0;
      in_write <= 1'b0;
      in_read <= 1'b0;
      chain_in_ready <= 1'b0;
    end else begin
      in_fill <= in_fill_next;
      in_write <= in_write ^ in_push;
      in_read <= in_read ^ in_pop;
      chain_in_ready <= in_fill_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      in_slot[in_write] <= in_beat;
    end
  end

  // WINDOW END
  chain_beat_t head;
  logic        head_valid;
  logic [7:0]  groups_done;
  logic [7:0]  head_groups;
  logic        head_ends_window;

  assign head = in_slot[in_read];
  assign head_valid = in_fill != 2'd0;

  always_comb begin
    head_groups = head.empty;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < head.count && head.eog[k]) begin
        head_groups = head_groups + 8'd1;
      end
    end
  end

  assign head_ends_window = groups_done + head_groups == 8'(GROUPS);

  // PACKING BUFFER
  // One full beat is held back until another entry or the window end arrives,
  // so that the window's last beat is never left without a pair. The eight
  // entries form a ring. Every beat but a window's last takes four entries, so
  // a beat is always one half of the ring, and entries never move.
  entry_t [7:0] pack;
  logic [3:0]   pack_fill;
  logic [2:0]   pack_write;       // next free entry
  logic         pack_read;        // half that the next beat takes
  logic         window_closed;    // every entry of the window is packed
  logic         streaming;        // the window's first beat has been sent
  logic         out_room;
  logic         emit;
  logic         emit_last;
  logic [3:0]   emit_count;
  logic         fits_kept;
  logic         backlog;          // the last two stages' input buffers are full
  logic         start_ready;

  // The first beat of a window waits until the packing buffer holds at least
  // five entries. While no group of the window has ended, it also waits until
  // the input buffers of the last two stages are full, so that the stages
  // have gathered ahead of the stream. Once a group has ended, it waits for
  // two beats in its own input buffer instead. A window's last chain beat
  // that does not fit beside the packed entries lets a full beat go at once,
  // since no further input may come.
  assign emit = out_room && (window_closed
                             || ((streaming || start_ready) && pack_fill >= 4'd5)
                             || (head_valid && head_ends_window && !fits_kept)
                             || (streaming && pack_fill == 4'd4 && head_valid && head.count != 3'd0));
  assign emit_count = pack_fill < 4'd4 ? pack_fill : 4'd4;
  assign emit_last = window_closed && pack_fill <= 4'd4;

  // A chain beat holds at most four entries and an emit leaves at most four,
  // so after an emit the head always fits.
  assign fits_kept = pack_fill + 4'(head.count) <= 4'd8;
  assign in_pop = head_valid && !window_closed && (emit || fits_kept);

  // WINDOW START
  // A full input buffer holds its ready low. The backlog is registered,
  // because those buffers sit in partitions across the die.
  assign start_ready = backlog || (in_fill == 2'd2 && groups_done != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 1'b0;
    end else begin
      backlog <= tail_in_ready == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_fill <= '0;
      pack_write <= '0;
      pack_read <= 1'b0;
      window_closed <= 1'b0;
      streaming <= 1'b0;
      groups_done <= '0;
    end else begin
      if (emit) begin
        streaming <= !emit_last;
      end
      pack_fill <= pack_fill - (emit ? emit_count : 4'd0) + (in_pop ? 4'(head.count) : 4'd0);
      if (emit && emit_last) begin
        pack_write <= '0;
        pack_read <= 1'b0;
      end else begin
        if (in_pop) begin
          pack_write <= pack_write + 3'(head.count);
        end
        if (emit) begin
          pack_read <= !pack_read;
        end
      end
      if (in_pop) begin
        groups_done <= head_ends_window ? 8'd0 : groups_done + head_groups;
      end
      if (in_pop && head_ends_window) begin
        window_closed <= 1'b1;
      end else if (emit && emit_last) begin
        window_closed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (in_pop && 3'(i) - pack_write < 3'(head.count)) begin
        pack[i] <= head.entry[2'(3'(i) - pack_write)];
      end
    end
  end

  // OUTPUT BUFFER
  // Two beats written and read in turn. The ready input only moves the read
  // pointer and the fill, and the beats load on the emit, which comes from
  // registers, because ready arrives late from the port.
  out_beat_t       emit_beat;
  out_beat_t [1:0] out_slot;
  out_beat_t       out_beat;
  logic [1:0]      out_fill;
  logic            out_write;     // slot of the next emit
  logic            out_read;      // slot on the port
  logic            out_take;

  assign out_room = !out_fill[1];
  assign emit_beat.entry = pack_read ? pack[7:4] : pack[3:0];
  assign emit_beat.last = emit_last;
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      emit_beat.present[k] = 4'(k) < emit_count;
    end
  end

  assign out_take = out_fill != 2'd0 && m_axis_nz_tready;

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

  // The reset is asserted without a clock edge, so valid falls with it at once.
  assign m_axis_nz_tvalid = out_fill != 2'd0 && rst_n;

  // The output slots have no reset, so tkeep and tlast are held at 0 while
  // no beat is offered, to keep them known after reset.
  for (genvar k = 0; k < 4; k++) begin : g_out
    assign m_axis_nz_tdata[64*k +: 64] = {out_beat.entry[k][ENTRY-1:21], 11'd0, out_beat.entry[k][20:0]};
    assign m_axis_nz_tkeep[8*k +: 8] = {8{out_beat.present[k] && m_axis_nz_tvalid}};
  end
  assign m_axis_nz_tlast = out_beat.last && m_axis_nz_tvalid;

endmodule
