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
  // partition across a long wire.
  chain_beat_t       in_beat;
  chain_beat_t [1:0] in_slot;
  logic [1:0]        in_fill;
  logic [1:0]        in_fill_next;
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
      chain_in_ready <= 1'b0;
    end else begin
      in_fill <= in_fill_next;
      chain_in_ready <= in_fill_next < 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop && in_fill == 2'd2) begin
      in_slot[0] <= in_slot[1];
    end else if (in_push && in_fill - 2'(in_pop) == 2'd0) begin
      in_slot[0] <= in_beat;
    end
    if (in_push && in_fill - 2'(in_pop) == 2'd1) begin
      in_slot[1] <= in_beat;
    end
  end

  // WINDOW END
  chain_beat_t head;
  logic        head_valid;
  logic [7:0]  groups_done;
  logic [7:0]  head_groups;
  logic        head_ends_window;

  assign head = in_slot[0];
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
  // so that the window's last beat is never left without a pair.
  entry_t [7:0] pack;
  logic [3:0]   pack_fill;
  logic         window_closed;    // every entry of the window is packed
  logic         streaming;        // the window's first beat has been sent
  logic         out_room;
  logic         emit;
  logic         emit_last;
  logic [3:0]   emit_count;
  logic [3:0]   kept;
  logic         fits_kept;
  logic         fits_emitted;

  // The first beat of a window waits until the packing and input buffers are
  // nearly full. The chain's first beats come in bursts while the stages
  // fill, and this slack keeps the stream without gaps afterwards.
  assign emit = out_room && (window_closed
                             || ((streaming || in_fill == 2'd2) && pack_fill >= 4'd5)
                             || (streaming && pack_fill == 4'd4 && head_valid && head.count != 3'd0));
  assign emit_count = pack_fill < 4'd4 ? pack_fill : 4'd4;
  assign emit_last = window_closed && pack_fill <= 4'd4;
  assign kept = emit ? pack_fill - emit_count : pack_fill;

  // Both outcomes of the emit are sized from registers, so it only selects.
  assign fits_kept = pack_fill + 4'(head.count) <= 4'd8;
  assign fits_emitted = pack_fill - emit_count + 4'(head.count) <= 4'd8;
  assign in_pop = head_valid && !window_closed && (emit ? fits_emitted : fits_kept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_fill <= '0;
      window_closed <= 1'b0;
      streaming <= 1'b0;
      groups_done <= '0;
    end else begin
      if (emit) begin
        streaming <= !emit_last;
      end
      pack_fill <= kept + (in_pop ? 4'(head.count) : 4'd0);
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
      if (in_pop && 4'(i) >= kept && 4'(i) < kept + 4'(head.count)) begin
        pack[i] <= head.entry[2'(4'(i) - kept)];
      end else if (emit && i < 4) begin
        pack[i] <= pack[i+4];
      end
    end
  end

  // OUTPUT SKID BUFFER
  out_beat_t emit_beat;
  out_beat_t out_main;
  out_beat_t out_spare;
  logic      main_valid;
  logic      spare_valid;

  assign out_room = !spare_valid;
  assign emit_beat.entry = pack[3:0];
  assign emit_beat.last = emit_last;
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      emit_beat.present[k] = 4'(k) < emit_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!main_valid || m_axis_nz_tready) begin
      main_valid <= spare_valid || emit;
      spare_valid <= 1'b0;
    end else if (emit) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_valid || m_axis_nz_tready) begin
      out_main <= spare_valid ? out_spare : emit_beat;
    end
    if (emit && main_valid && !m_axis_nz_tready) begin
      out_spare <= emit_beat;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_out
    assign m_axis_nz_tdata[64*k +: 64] = {out_main.entry[k][ENTRY-1:21], 11'd0, out_main.entry[k][20:0]};
    assign m_axis_nz_tkeep[8*k +: 8] = {8{out_main.present[k]}};
  end
  assign m_axis_nz_tlast = out_main.last;

  // The reset is asserted without a clock edge, so valid falls with it at once.
  assign m_axis_nz_tvalid = main_valid & rst_n;

endmodule
