// Collect-chain and count-chain stage for the two lanes of one partition.
module smb_chain_stage
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   pair_index,

  // COLLECT CHAIN
  input  logic         chain_in_valid,
  output logic         chain_in_ready,
  input  logic [255:0] chain_in_data,
  input  logic [2:0]   chain_in_count,
  input  logic [3:0]   chain_in_eog,
  input  logic [7:0]   chain_in_empty,
  output logic         chain_out_valid,
  input  logic         chain_out_ready,
  output logic [255:0] chain_out_data,
  output logic [2:0]   chain_out_count,
  output logic [3:0]   chain_out_eog,
  output logic [7:0]   chain_out_empty,

  // COUNT CHAIN
  input  logic         cnt_in_valid,
  output logic         cnt_in_ready,
  input  logic [21:0]  cnt_in_data,
  output logic         cnt_out_valid,
  input  logic         cnt_out_ready,
  output logic [21:0]  cnt_out_data,

  // LANE 2P
  input  logic [2:0]   lane0_col_avail,
  input  logic [255:0] lane0_col_data,
  input  logic [3:0]   lane0_col_eor,
  input  logic [3:0]   lane0_col_empty,
  output logic [2:0]   lane0_col_take,
  input  logic         lane0_cnt_valid,
  input  logic [10:0]  lane0_cnt_value,
  output logic         lane0_cnt_ready,

  // LANE 2P+1
  input  logic [2:0]   lane1_col_avail,
  input  logic [255:0] lane1_col_data,
  input  logic [3:0]   lane1_col_eor,
  input  logic [3:0]   lane1_col_empty,
  output logic [2:0]   lane1_col_take,
  input  logic         lane1_cnt_valid,
  input  logic [10:0]  lane1_cnt_value,
  output logic         lane1_cnt_ready,

  input  logic         test_mode
);

  // The 11 zero bits between column and value are dropped inside the stage.
  localparam int ENTRY = 53;
  localparam int BEAT = 4 * ENTRY + 15;
  localparam logic [1:0] UPSTREAM = 2'd0;
  localparam logic [1:0] LANE0 = 2'd1;
  localparam logic [1:0] LANE1 = 2'd2;

  typedef logic [ENTRY-1:0] entry_t;

  logic first_stage;

  assign first_stage = pair_index == 3'd0;

  // UPSTREAM BUFFER
  logic                 up_pop;
  logic [1:0]           up_fill;
  logic [2:0][BEAT-1:0] up_slot;
  logic [BEAT-1:0]      up_in_beat;

  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign up_in_beat[ENTRY*k +: ENTRY] = {chain_in_data[64*k+32 +: 32], chain_in_data[64*k +: 21]};
  end
  assign up_in_beat[BEAT-1 -: 15] = {chain_in_empty, chain_in_eog, chain_in_count};

  smb_chain_fifo #(
    .WIDTH(BEAT),
    .DEPTH(3)
  ) u_up_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (chain_in_valid & ~first_stage),
    .in_ready (chain_in_ready),
    .in_data  (up_in_beat),
    .pop      (up_pop),
    .count    (up_fill),
    .slot_data(up_slot)
  );

  // UPSTREAM VIEW
  logic [2:0]     head_count;
  logic [3:0]     head_eog;
  logic [7:0]     head_empty;
  logic [2:0]     next_count;
  logic [3:0]     next_eog;
  entry_t [7:0]   up_entry;
  logic [2:0]     up_offset;      // entries of the head beat already sent
  logic [7:0]     up_skipped;     // empty groups of the head beat already passed
  logic [7:0]     empties_left;
  logic           head_spent;
  logic           head_dead;
  logic [3:0]     window_valid;
  logic [3:0]     window_end;
  logic [2:0]     window_pos [4];

  assign {head_empty, head_eog, head_count} = up_slot[0][BEAT-1 -: 15];
  assign {next_eog, next_count} = up_slot[1][BEAT-9 -: 7];

  for (genvar k = 0; k < 4; k++) begin : g_unpack
    assign up_entry[k] = up_slot[0][ENTRY*k +: ENTRY];
    assign up_entry[k+4] = up_slot[1][ENTRY*k +: ENTRY];
  end

  assign empties_left = head_empty - up_skipped;
  assign head_spent = up_offset >= head_count;
  assign head_dead = up_fill != 2'd0 && head_spent && empties_left == 8'd0;

  // The head beat runs on into the next one only when it is full, because a
  // short beat always ends a group.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window_pos[k] = up_offset + 3'(k);
      if (window_pos[k] < 3'd4) begin
        window_valid[k] = up_fill != 2'd0 && window_pos[k] < head_count;
        window_end[k] = head_eog[window_pos[k][1:0]];
      end else begin
        window_valid[k] = up_fill >= 2'd2 && head_count == 3'd4 && window_pos[k] - 3'd4 < next_count;
        window_end[k] = next_eog[window_pos[k][1:0]];
      end
    end
  end

  // RUN OF EACH SOURCE
  logic [2:0]       source_blocked;
  logic [2:0]       source_marker;
  logic [2:0]       source_ends;
  logic [2:0][2:0]  source_length;
  logic [3:0]       lane0_valid;
  logic [3:0]       lane1_valid;

  function automatic logic [3:0] run_of(input logic [3:0] valid, input logic [3:0] last);
    logic       ends;
    logic [2:0] length;
    ends = 1'b0;
    length = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (valid[k] && last[k]) begin
        ends = 1'b1;
        length = 3'(k + 1);
      end
    end
    if (!ends) begin
      length = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
    end
    return {ends, length};
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane0_valid[k] = lane0_col_avail > 3'(k);
      lane1_valid[k] = lane1_col_avail > 3'(k);
    end

    source_blocked[UPSTREAM] = !first_stage && (up_fill == 2'd0 || head_dead);
    source_marker[UPSTREAM] = first_stage || (head_spent && empties_left != 8'd0);
    {source_ends[UPSTREAM], source_length[UPSTREAM]} = run_of(window_valid, window_end);

    source_blocked[LANE0] = lane0_col_avail == 3'd0;
    source_marker[LANE0] = lane0_col_empty[0];
    {source_ends[LANE0], source_length[LANE0]} = run_of(lane0_valid, lane0_col_eor);

    source_blocked[LANE1] = lane1_col_avail == 3'd0;
    source_marker[LANE1] = lane1_col_empty[0];
    {source_ends[LANE1], source_length[LANE1]} = run_of(lane1_valid, lane1_col_eor);
  end

  // GATHER STATE
  logic [1:0] phase;           // source of the current group now being sent
  logic [6:0] group;
  logic       group_has;       // the current group has sent an entry
  logic       run_started;     // the current source has entries left in its run

  // OUTPUT REGISTER
  logic           out_valid;
  logic [2:0]     out_count;
  logic [3:0]     out_eog;
  logic [7:0]     out_empty;
  entry_t [3:0]   out_entry;
  logic           advance;
  logic [2:0]     base;

  assign advance = !out_valid || chain_out_ready;
  assign base = out_valid ? 3'd0 : out_count;

  // STEP ORDER
  // The sources of the three steps follow from the phase alone, so their runs
  // are selected from registers while the lane heads settle.
  logic [2:0][1:0] step_source;
  logic [2:0]      step_blocked;
  logic [2:0]      step_marker;
  logic [2:0]      step_ends;
  logic [2:0][2:0] step_length;

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      logic [2:0] order;
      order = 3'(phase) + 3'(step);
      step_source[step] = order >= 3'd3 ? 2'(order - 3'd3) : 2'(order);
      step_blocked[step] = source_blocked[step_source[step]];
      step_marker[step] = source_marker[step_source[step]];
      step_ends[step] = source_ends[step_source[step]];
      step_length[step] = source_length[step_source[step]];
    end
  end

  // GATHER
  // Each cycle visits at most three sources in chain order, each once, so a
  // group boundary costs no cycle for every stage but the first.
  logic [2:0]      filled;
  logic [1:0]      source;
  logic            has;
  logic            started;
  logic [6:0]      next_group;
  logic [2:0]      step_visited;
  logic [2:0][2:0] step_start;
  logic [2:0][2:0] step_taken;
  logic            eog_set;
  logic [1:0]      eog_slot;
  logic            group_empty;
  logic            window_done;
  logic            open_end;
  logic            send;

  always_comb begin
    logic [2:0] room;
    logic [2:0] take;
    logic       finished;
    logic       going;

    room = 3'd0;
    take = 3'd0;
    finished = 1'b0;
    going = 1'b1;
    filled = base;
    source = phase;
    has = group_has;
    started = run_started;
    next_group = group;
    step_visited = '0;
    step_start = '0;
    step_taken = '0;
    eog_set = 1'b0;
    eog_slot = 2'd0;
    group_empty = 1'b0;
    window_done = 1'b0;

    for (int step = 0; step < 3; step++) begin
      if (going && step_blocked[step]) begin
        going = 1'b0;
      end
      if (going) begin
        room = 3'd4 - filled;
        if (step_marker[step]) begin
          take = 3'd0;
          finished = 1'b1;
        end else begin
          take = step_length[step] < room ? step_length[step] : room;
          finished = step_ends[step] && step_length[step] <= room;
        end
        step_visited[step] = 1'b1;
        step_start[step] = filled;
        step_taken[step] = take;
        filled = filled + take;
        if (take != 3'd0) begin
          has = 1'b1;
        end
        if (!step_marker[step]) begin
          started = 1'b1;
        end

        if (!finished) begin
          going = 1'b0;
        end else if (step_source[step] == LANE1) begin
          if (has) begin
            eog_set = 1'b1;
            eog_slot = 2'(filled - 3'd1);
          end else begin
            group_empty = 1'b1;
            going = 1'b0;
          end
          if (group == 7'(GROUPS - 1)) begin
            window_done = 1'b1;
            going = 1'b0;
          end
          next_group = group + 7'd1;
          has = 1'b0;
          started = 1'b0;
          source = UPSTREAM;
        end else begin
          started = 1'b0;
          source = step_source[step] + 2'd1;
        end
      end
    end

    // A full beat whose last entry ended a run waits until the rest of its
    // group is known, so that its end-of-group mark is right.
    open_end = has && !started && source != UPSTREAM;
    send = group_empty || window_done || (filled == 3'd4 && !open_end);
  end

  // PER SOURCE
  logic [2:0]      visited;
  logic [2:0]      marker_used;
  logic [2:0][2:0] start;
  logic [2:0][2:0] taken;

  always_comb begin
    visited = '0;
    marker_used = '0;
    start = '0;
    taken = '0;
    for (int step = 0; step < 3; step++) begin
      if (step_visited[step]) begin
        visited[step_source[step]] = 1'b1;
        marker_used[step_source[step]] = step_marker[step];
        start[step_source[step]] = step_start[step];
        taken[step_source[step]] = step_taken[step];
      end
    end
  end

  // UPSTREAM CONSUMPTION
  logic       up_run_pop;
  logic       up_marker_pop;
  logic [2:0] up_offset_sum;

  assign up_offset_sum = up_offset + taken[UPSTREAM];
  assign up_run_pop = visited[UPSTREAM] && !marker_used[UPSTREAM] && up_offset_sum >= head_count
                      && head_empty == 8'd0;
  assign up_marker_pop = visited[UPSTREAM] && marker_used[UPSTREAM] && !first_stage
                         && empties_left == 8'd1;
  assign up_pop = (advance && (up_run_pop || up_marker_pop)) || head_dead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_offset <= '0;
      up_skipped <= '0;
    end else if (head_dead) begin
      up_offset <= '0;
      up_skipped <= '0;
    end else if (advance && visited[UPSTREAM] && !first_stage) begin
      if (up_run_pop) begin
        up_offset <= up_offset_sum - head_count;
      end else if (up_marker_pop) begin
        up_offset <= '0;
        up_skipped <= '0;
      end else if (marker_used[UPSTREAM]) begin
        up_skipped <= up_skipped + 8'd1;
      end else begin
        up_offset <= up_offset_sum;
      end
    end
  end

  // LANE TAKES
  assign lane0_col_take = !advance || !visited[LANE0] ? 3'd0 : marker_used[LANE0] ? 3'd1 : taken[LANE0];
  assign lane1_col_take = !advance || !visited[LANE1] ? 3'd0 : marker_used[LANE1] ? 3'd1 : taken[LANE1];

  // GATHER STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= UPSTREAM;
      group <= '0;
      group_has <= 1'b0;
      run_started <= 1'b0;
      out_valid <= 1'b0;
      out_count <= '0;
    end else if (advance) begin
      phase <= source;
      group <= next_group;
      group_has <= has;
      run_started <= started;
      out_valid <= send;
      out_count <= filled;
    end
  end

  // OUTPUT MARKS
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int s = 0; s < 4; s++) begin
        out_eog[s] <= (3'(s) < base && out_eog[s]) || (eog_set && eog_slot == 2'(s));
      end
      out_empty <= {7'd0, group_empty};
    end
  end

  // OUTPUT ENTRIES
  entry_t [3:0] lane0_entry;
  entry_t [3:0] lane1_entry;
  entry_t [3:0] slot_next;
  logic   [3:0] slot_load;

  for (genvar k = 0; k < 4; k++) begin : g_lane_entry
    assign lane0_entry[k] = {lane0_col_data[64*k+32 +: 32], lane0_col_data[64*k +: 21]};
    assign lane1_entry[k] = {lane1_col_data[64*k+32 +: 32], lane1_col_data[64*k +: 21]};
  end

  // Every slot is an AND-OR of the entries that can reach it, which is
  // cheaper than shifting each source into place.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0] up_index;
      logic [2:0] lane0_index;
      logic [2:0] lane1_index;
      logic       from_up;
      logic       from_lane0;
      logic       from_lane1;

      up_index = 3'(s) - start[UPSTREAM];
      lane0_index = 3'(s) - start[LANE0];
      lane1_index = 3'(s) - start[LANE1];
      from_up = 3'(s) >= start[UPSTREAM] && up_index < taken[UPSTREAM];
      from_lane0 = 3'(s) >= start[LANE0] && lane0_index < taken[LANE0];
      from_lane1 = 3'(s) >= start[LANE1] && lane1_index < taken[LANE1];
      slot_load[s] = from_up || from_lane0 || from_lane1;

      slot_next[s] = '0;
      for (int p = 0; p <= s + 3; p++) begin
        if (from_up && up_offset + up_index == 3'(p)) begin
          slot_next[s] = slot_next[s] | up_entry[p];
        end
      end
      for (int k = 0; k <= s; k++) begin
        if (from_lane0 && lane0_index == 3'(k)) begin
          slot_next[s] = slot_next[s] | lane0_entry[k];
        end
        if (from_lane1 && lane1_index == 3'(k)) begin
          slot_next[s] = slot_next[s] | lane1_entry[k];
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_out_slot
    logic   gated_clk;
    entry_t entry_q;

    smb_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance && slot_load[s]),
      .test_enable(test_mode),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= slot_next[s];
    end

    assign out_entry[s] = entry_q;

    assign chain_out_data[64*s +: 64] = {out_entry[s][ENTRY-1:21], 11'd0, out_entry[s][20:0]};
  end

  assign chain_out_valid = out_valid;
  assign chain_out_count = out_count;
  assign chain_out_eog = out_eog;
  assign chain_out_empty = out_empty;

  // COUNT CHAIN
  logic        cnt_pop;
  logic [1:0]  cnt_fill;
  logic [1:0][21:0] cnt_slot;
  logic [2:0]  cnt_passed;       // upstream beats passed in this group
  logic        cnt_advance;
  logic        cnt_own;
  logic        cnt_send_own;

  smb_chain_fifo #(
    .WIDTH(22),
    .DEPTH(2)
  ) u_cnt_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (cnt_in_valid & ~first_stage),
    .in_ready (cnt_in_ready),
    .in_data  (cnt_in_data),
    .pop      (cnt_pop),
    .count    (cnt_fill),
    .slot_data(cnt_slot)
  );

  assign cnt_advance = !cnt_out_valid || cnt_out_ready;
  assign cnt_own = cnt_passed == pair_index;
  assign cnt_send_own = cnt_advance && cnt_own && lane0_cnt_valid && lane1_cnt_valid;
  assign cnt_pop = cnt_advance && !cnt_own && cnt_fill != 2'd0;
  assign lane0_cnt_ready = cnt_send_own;
  assign lane1_cnt_ready = cnt_send_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_out_valid <= 1'b0;
      cnt_passed <= '0;
    end else if (cnt_advance) begin
      cnt_out_valid <= cnt_send_own || cnt_pop;
      if (cnt_send_own) begin
        cnt_passed <= '0;
      end else if (cnt_pop) begin
        cnt_passed <= cnt_passed + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cnt_send_own) begin
      cnt_out_data <= {lane1_cnt_value, lane0_cnt_value};
    end else if (cnt_pop) begin
      cnt_out_data <= cnt_slot[0];
    end
  end

endmodule
