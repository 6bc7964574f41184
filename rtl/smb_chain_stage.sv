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
  input  logic [3:0]   lane0_col_run,
  input  logic         lane0_col_ends,
  input  logic [255:0] lane0_col_data,
  input  logic [3:0]   lane0_col_empty,
  output logic [2:0]   lane0_col_take,
  input  logic         lane0_cnt_valid,
  input  logic [10:0]  lane0_cnt_value,
  output logic         lane0_cnt_ready,

  // LANE 2P+1
  input  logic [3:0]   lane1_col_run,
  input  logic         lane1_col_ends,
  input  logic [255:0] lane1_col_data,
  input  logic [3:0]   lane1_col_empty,
  output logic [2:0]   lane1_col_take,
  input  logic         lane1_cnt_valid,
  input  logic [10:0]  lane1_cnt_value,
  output logic         lane1_cnt_ready,

  input  logic         test_mode
);

  // The 11 zero bits between column and value are dropped inside the stage.
  localparam int ENTRY = 53;
  localparam int BEAT = 4 * ENTRY + 16;
  localparam int UPSTREAM = 0;
  localparam int LANE0 = 1;
  localparam int LANE1 = 2;

  typedef logic [ENTRY-1:0] entry_t;

  logic first_stage;

  assign first_stage = pair_index == 3'd0;

  // UPSTREAM BUFFER
  // Beats keep a present bit for each entry instead of the count, and
  // their group ends masked by it.
  logic                 up_pop;
  logic [1:0]           up_fill;
  logic [2:0][BEAT-1:0] up_slot;
  logic [BEAT-1:0]      up_in_beat;
  logic [3:0]           in_present;

  for (genvar k = 0; k < 4; k++) begin : g_pack
    assign in_present[k] = chain_in_count > 3'(k);
    assign up_in_beat[ENTRY*k +: ENTRY] = {chain_in_data[64*k+32 +: 32], chain_in_data[64*k +: 21]};
  end
  assign up_in_beat[BEAT-1 -: 16] = {chain_in_empty, chain_in_eog & in_present, in_present};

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
  // Positions 0 to 3 are the head beat and 4 to 7 the next one, which
  // continues the head's run only when the head is full.
  logic [3:0]   head_present;
  logic [3:0]   head_eog;
  logic [7:0]   head_empty;
  logic [3:0]   next_present;
  logic [3:0]   next_eog;
  logic [7:0]   up_present;
  logic [7:0]   up_eog;
  entry_t [7:0] up_entry;
  logic [4:0]   up_at;          // one-hot count of head entries already sent
  logic [7:0]   up_left;        // empty groups of the head beat not yet passed
  logic [3:0]   offset_is;
  logic         head_spent;
  logic         empties_left;
  logic         last_empty;
  logic         head_dead;

  assign {head_empty, head_eog, head_present} = up_slot[0][BEAT-1 -: 16];
  assign {next_eog, next_present} = up_slot[1][BEAT-9 -: 8];

  for (genvar k = 0; k < 4; k++) begin : g_unpack
    assign up_entry[k] = up_slot[0][ENTRY*k +: ENTRY];
    assign up_entry[k+4] = up_slot[1][ENTRY*k +: ENTRY];
    assign offset_is[k] = up_at[k];
  end

  assign up_present[3:0] = up_fill != 2'd0 ? head_present : 4'd0;
  assign up_present[7:4] = up_fill[1] && head_present[3] ? next_present : 4'd0;
  assign up_eog = {next_eog, head_eog};

  assign head_spent = (offset_is & up_present[3:0]) == 4'd0;
  assign head_dead = up_fill != 2'd0 && head_spent && !empties_left;

  // RUN OF EACH SOURCE
  // A run is a thermometer: bit k is set when element k is available and
  // belongs to the head's row or upstream group.
  logic [2:0]      source_blocked;
  logic [2:0]      source_marker;
  logic [2:0]      source_ends;
  logic [2:0][3:0] source_run;
  logic [3:0]      up_run;
  logic            up_ends;

  always_comb begin
    up_run = '0;
    up_ends = 1'b0;
    for (int o = 0; o < 4; o++) begin
      logic open;
      open = offset_is[o];
      for (int k = 0; k < 4; k++) begin
        if (open && up_present[o+k]) begin
          up_run[k] = 1'b1;
          up_ends = up_ends | up_eog[o+k];
        end
        open = open && up_present[o+k] && !up_eog[o+k];
      end
    end
  end

  // SECOND UPSTREAM RUN
  // The next group's run that follows a first run of n entries ending its group, for n of 1 to 3. A run that
  // would start past the head while the head still owes empty groups is not offered.
  logic [2:0][3:0] second_run;
  logic [2:0]      second_ends;
  logic [2:0]      second_open;

  always_comb begin
    for (int n = 1; n < 4; n++) begin
      second_run[n-1] = '0;
      second_ends[n-1] = 1'b0;
      second_open[n-1] = 1'b1;
      for (int o = 0; o < 4; o++) begin
        logic open;
        open = offset_is[o];
        if (offset_is[o] && o + n >= 4 && empties_left) begin
          second_open[n-1] = 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
          if (o + n + k < 8) begin
            if (open && up_present[o+n+k]) begin
              second_run[n-1][k] = 1'b1;
              second_ends[n-1] = second_ends[n-1] | up_eog[o+n+k];
            end
            open = open && up_present[o+n+k] && !up_eog[o+n+k];
          end
        end
      end
    end
  end

  always_comb begin
    source_blocked[UPSTREAM] = !first_stage && (up_fill == 2'd0 || head_dead);
    source_marker[UPSTREAM] = first_stage || head_spent;
    source_ends[UPSTREAM] = up_ends;
    source_run[UPSTREAM] = up_run;

    source_blocked[LANE0] = !lane0_col_run[0];
    source_marker[LANE0] = lane0_col_empty[0];
    source_ends[LANE0] = lane0_col_ends;
    source_run[LANE0] = lane0_col_run;

    source_blocked[LANE1] = !lane1_col_run[0];
    source_marker[LANE1] = lane1_col_empty[0];
    source_ends[LANE1] = lane1_col_ends;
    source_run[LANE1] = lane1_col_run;
  end

  // GATHER STATE
  logic [2:0] phase;           // one-hot source of the current group now being sent
  logic [6:0] group;
  logic       group_has;       // the current group has sent an entry
  logic       run_started;     // the current source has entries left in its run

  // OUTPUT REGISTER
  logic           out_valid;
  logic [3:0]     out_fill;    // thermometer of entries held
  logic [3:0]     out_eog;
  logic           out_empty;
  entry_t [3:0]   out_entry;
  logic           advance;
  logic [3:0]     room_start;

  assign advance = !out_valid || chain_out_ready;

  // Room is a thermometer too, so a take is the AND of run and room.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room_start[k] = out_valid || !out_fill[3-k];
    end
  end

  // GATHER
  // Each cycle visits the sources in chain order, each lane once, so a
  // group boundary costs no cycle for every stage but the first. A cycle
  // that starts upstream may visit upstream again for the next group's
  // first entries, after a first run that ended its group, so that a beat
  // of single-entry rows still fills. The source of every step follows from
  // the phase alone, and the room is shifted by each run through one-hot
  // lengths, to keep the steps shallow.
  logic [3:0][2:0] step_source;     // one-hot source of each step
  logic [3:0]      step_visited;
  logic [3:0]      step_done;
  logic [3:0]      step_marker;
  logic [3:0][3:0] step_room;       // room before the step
  logic [3:0][3:0] step_take;
  logic [2:0]      first_length;    // one-hot length 1 to 3 of the first upstream take
  logic [3:0]      room_left;
  logic [2:0]      source;
  logic            has;
  logic            started;
  logic            group_end;
  logic            eog_set;
  logic [3:0]      eog_slot;
  logic            group_empty;
  logic            window_done;
  logic            open_end;
  logic            send;
  logic            last_group;

  always_comb begin
    logic       going;
    logic       blocked;
    logic       ends;
    logic [3:0] run;
    logic [3:0] effective;
    logic [4:0] length_is;
    logic [3:0] room;

    going = 1'b1;
    room = room_start;
    source = phase;
    has = group_has;
    started = run_started;
    group_end = 1'b0;
    eog_set = 1'b0;
    eog_slot = '0;
    group_empty = 1'b0;
    window_done = 1'b0;

    first_length = '0;

    for (int step = 0; step < 4; step++) begin
      for (int x = 0; x < 3; x++) begin
        step_source[step][x] = phase[(x + 3 - step) % 3];
      end
      if (step < 3) begin
        blocked = |(step_source[step] & source_blocked);
        step_marker[step] = |(step_source[step] & source_marker);
        ends = |(step_source[step] & source_ends);
        run = '0;
        for (int x = 0; x < 3; x++) begin
          run = run | (step_source[step][x] ? source_run[x] : 4'd0);
        end
      end else begin
        blocked = !phase[UPSTREAM] || step_marker[0] || first_length == 3'd0 || room == 4'd0;
        step_marker[step] = 1'b0;
        ends = 1'b0;
        run = '0;
        for (int n = 0; n < 3; n++) begin
          blocked = blocked || (first_length[n] && !second_open[n]);
          ends = ends | (first_length[n] & second_ends[n]);
          run = run | (first_length[n] ? second_run[n] : 4'd0);
        end
        blocked = blocked || !run[0];
      end
      effective = step_marker[step] ? 4'd0 : run;
      length_is = {effective[3], effective[2:0] & ~effective[3:1], ~effective[0]};

      step_visited[step] = going && !blocked;
      step_done[step] = step_visited[step] && (step_marker[step] || (ends && (run & ~room) == 4'd0));
      step_room[step] = room;
      step_take[step] = step_visited[step] ? effective & room : 4'd0;

      if (step == 0 && step_done[step] && phase[UPSTREAM]) begin
        first_length = {step_take[step][2] && !step_take[step][3], step_take[step][1] && !step_take[step][2],
                        step_take[step][0] && !step_take[step][1]};
      end

      if (step_visited[step]) begin
        room = '0;
        for (int length = 0; length <= 4; length++) begin
          room = room | (length_is[length] ? step_room[step] >> length : 4'd0);
        end
        if (step_take[step] != 4'd0) begin
          has = 1'b1;
        end
        started = !step_done[step];
      end

      if (step_done[step]) begin
        source = step_source[step] == 3'b100 ? 3'b001 : step_source[step] << 1;
        if (step_source[step][LANE1]) begin
          group_end = 1'b1;
          if (has) begin
            eog_set = 1'b1;
            for (int s = 0; s < 4; s++) begin
              eog_slot[s] = !room[3-s] && (s == 3 || room[2-s]);
            end
          end else begin
            group_empty = 1'b1;
          end
          window_done = last_group;
          has = 1'b0;
        end
      end
      going = step_done[step] && !(step_source[step][LANE1] && (group_empty || last_group));
    end

    room_left = room;

    // A full beat whose last entry ended a run waits until the rest of its
    // group is known, so that its end-of-group mark is right.
    open_end = has && !started && !source[UPSTREAM];
    send = group_empty || window_done || (room == 4'd0 && !open_end);
  end

  // PER SOURCE
  // Slot s takes element s - start of the step that covers it.
  logic [2:0][3:0][3:0] element_select;     // source, slot, element
  logic [2:0]           visited;
  logic [2:0]           marker_used;
  logic [2:0][3:0]      taken;

  always_comb begin
    element_select = '0;
    visited = '0;
    marker_used = '0;
    taken = '0;
    for (int step = 0; step < 4; step++) begin
      logic [4:0] start_is;    // one-hot of the first slot of the step
      start_is[0] = step_room[step][3];
      for (int f = 1; f < 4; f++) begin
        start_is[f] = step_room[step][3-f] && !step_room[step][4-f];
      end
      start_is[4] = !step_room[step][0];
      for (int x = 0; x < 3; x++) begin
        if (step < 3 && step_source[step][x] && step_visited[step]) begin
          visited[x] = 1'b1;
          marker_used[x] = step_marker[step];
          taken[x] = step_take[step];
          for (int s = 0; s < 4; s++) begin
            for (int j = 0; j <= s; j++) begin
              element_select[x][s][j] = start_is[s-j] && step_take[step][j];
            end
          end
        end
      end

      // The second upstream run continues the first one's elements.
      if (step == 3 && step_visited[step]) begin
        for (int n = 0; n < 3; n++) begin
          if (first_length[n]) begin
            taken[UPSTREAM] = taken[UPSTREAM] | 4'(step_take[step] << (n + 1));
            for (int s = 0; s < 4; s++) begin
              for (int j = 0; j + n + 1 <= s; j++) begin
                element_select[UPSTREAM][s][j+n+1] = element_select[UPSTREAM][s][j+n+1]
                                                    | (start_is[s-j] && step_take[step][j]);
              end
            end
          end
        end
      end
    end
  end

  // LANE TAKES
  function automatic logic [2:0] count_of(input logic [3:0] thermometer);
    return {thermometer[3], thermometer[1] && !thermometer[3],
            (thermometer[0] && !thermometer[1]) || (thermometer[2] && !thermometer[3])};
  endfunction

  assign lane0_col_take = !advance || !visited[LANE0] ? 3'd0 : marker_used[LANE0] ? 3'd1 : count_of(taken[LANE0]);
  assign lane1_col_take = !advance || !visited[LANE1] ? 3'd0 : marker_used[LANE1] ? 3'd1 : count_of(taken[LANE1]);

  // UPSTREAM CONSUMPTION
  logic [8:0] up_sum;
  logic       up_run_end;
  logic       up_run_pop;
  logic       up_marker_pop;
  logic       up_visit;
  logic       up_push;
  logic       new_head;
  logic [7:0] new_head_empty;

  always_comb begin
    up_sum = '0;
    for (int t = 0; t <= 4; t++) begin
      if (taken[UPSTREAM] == 4'((1 << t) - 1)) begin
        up_sum = 9'(up_at) << t;
      end
    end
  end

  assign up_run_end = up_sum[8:4] != 5'd0 || (up_sum[3:0] & ~head_present) != 4'd0;
  assign up_visit = advance && visited[UPSTREAM] && !first_stage;
  assign up_run_pop = up_visit && !marker_used[UPSTREAM] && up_run_end && !empties_left;
  assign up_marker_pop = up_visit && marker_used[UPSTREAM] && last_empty;
  assign up_pop = up_run_pop || up_marker_pop || head_dead;

  // A run that ends the head beat leaves the offset at the head's count,
  // which is 4 for a full beat.
  always_ff @(posedge clk) begin
    if (!rst_n || head_dead || up_marker_pop) begin
      up_at <= 5'b00001;
    end else if (up_run_pop) begin
      up_at <= up_sum[8:4] != 5'd0 ? up_sum[8:4] : 5'b00001;
    end else if (up_visit && !marker_used[UPSTREAM]) begin
      up_at <= up_sum[4:0];
    end
  end

  // The empty groups left in the head are counted down, and their two flags
  // are registered from each possible next count, because the pop is late.
  assign up_push = chain_in_valid && chain_in_ready && !first_stage;
  assign new_head = (up_pop && (up_fill >= 2'd2 || up_push)) || (up_fill == 2'd0 && up_push);
  assign new_head_empty = up_pop && up_fill >= 2'd2 ? up_slot[1][BEAT-1 -: 8] : chain_in_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_left <= '0;
      empties_left <= 1'b0;
      last_empty <= 1'b0;
    end else if (new_head) begin
      up_left <= new_head_empty;
      empties_left <= new_head_empty != 8'd0;
      last_empty <= new_head_empty == 8'd1;
    end else if (up_visit && marker_used[UPSTREAM]) begin
      up_left <= up_left - 8'd1;
      empties_left <= up_left != 8'd1;
      last_empty <= up_left == 8'd2;
    end
  end

  // GATHER STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 3'b001;
      group <= '0;
      last_group <= 1'b0;
      group_has <= 1'b0;
      run_started <= 1'b0;
      out_valid <= 1'b0;
      out_fill <= '0;
    end else if (advance) begin
      phase <= source;
      group <= group + 7'(group_end);
      last_group <= group_end ? group == 7'(GROUPS - 2) : last_group;
      group_has <= has;
      run_started <= started;
      out_valid <= send;
      for (int s = 0; s < 4; s++) begin
        out_fill[s] <= !room_left[3-s];
      end
    end
  end

  // OUTPUT MARKS
  logic [3:0] held;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held[s] = !room_start[3-s];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_eog <= (held & out_eog) | (eog_set ? eog_slot : 4'd0);
      out_empty <= group_empty;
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

  // Every slot is an AND-OR of the entries that can reach it. An upstream
  // entry at position q reaches slot s as element q - offset.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_next[s] = '0;
      for (int j = 0; j <= s; j++) begin
        for (int o = 0; o < 4; o++) begin
          if (offset_is[o] && element_select[UPSTREAM][s][j]) begin
            slot_next[s] = slot_next[s] | up_entry[o+j];
          end
        end
        if (element_select[LANE0][s][j]) begin
          slot_next[s] = slot_next[s] | lane0_entry[j];
        end
        if (element_select[LANE1][s][j]) begin
          slot_next[s] = slot_next[s] | lane1_entry[j];
        end
      end
      slot_load[s] = room_start[3-s] && !room_left[3-s];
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
  assign chain_out_count = {out_fill[3], out_fill[1] && !out_fill[3],
                            (out_fill[0] && !out_fill[1]) || (out_fill[2] && !out_fill[3])};
  assign chain_out_eog = out_eog;
  assign chain_out_empty = {7'd0, out_empty};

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
