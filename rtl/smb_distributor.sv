// Record pool that issues up to four records a cycle, one a lane, against six credits a lane.
module smb_distributor
  import smb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_present,
  input  logic         in_last,
  output logic [3:0]   ins_valid,
  output logic [255:0] ins_data,
  output logic         ins_last,
  input  logic [LANES-1:0] crd_return,
  input  logic         test_mode
);

  localparam int SLOTS = 32;

  // POOL
  logic [SLOTS-1:0] slot_valid;
  logic [63:0]      slot_data [SLOTS];
  logic [3:0]       slot_lane [SLOTS];
  logic [4:0]       slot_older [SLOTS];   // older records of its lane, before the last issue
  logic [SLOTS-1:0] slot_taken;           // left the pool in the previous cycle

  // LANES
  logic [5:0]       lane_count [LANES];   // records in the pool, before the last issue
  logic [2:0]       credit [LANES];       // before the last issue
  logic [LANES-1:0] lane_issued_q;
  logic [LANES-1:0] credit_returned;
  logic [3:0]       priority_base;        // lane that comes first this cycle

  // BUS STAGE
  logic [3:0]       bus_valid;
  logic [3:0]       bus_lane [4];
  logic             end_pending;

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= crd_return;
    end
  end

  // LANE STATE AFTER THE LAST ISSUE
  // Counts and credits lag the issue by one cycle, and the previous cycle's issue is taken off here.
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_backlog;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_state
    logic waiting;
    logic backlog;
    logic credit_left;

    assign waiting     = (lane_count[lane] > 6'd1) | ((lane_count[lane] == 6'd1) & ~lane_issued_q[lane]);
    assign backlog     = (lane_count[lane] > 6'd2) | ((lane_count[lane] == 6'd2) & ~lane_issued_q[lane]);
    assign credit_left = (credit[lane] > 3'd1) | ((credit[lane] == 3'd1) & ~lane_issued_q[lane]);

    assign lane_ready[lane]   = waiting & credit_left;
    assign lane_backlog[lane] = backlog;
  end

  // LANE PICK
  // Lanes with two or more records waiting go first, because draining the long queues keeps more
  // lanes busy in later cycles. Within each group the priority rotates by one lane a cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*LANES-1:0] ready_doubled;     // rotations keep one half
  logic [2*LANES-1:0] backlog_doubled;
  logic [2*LANES-1:0] taken_doubled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]   ready_rotated;
  logic [LANES-1:0]   backlog_rotated;
  logic [2*LANES-1:0] candidate;
  logic [3:0]         candidate_below [2*LANES];
  logic [3:0]         pick_total;
  logic [2*LANES-1:0] take;
  logic [LANES-1:0]   taken_rotated;
  logic [LANES-1:0]   lane_issued;

  assign ready_doubled   = {lane_ready, lane_ready} >> priority_base;
  assign backlog_doubled = {lane_backlog, lane_backlog} >> priority_base;
  assign ready_rotated   = ready_doubled[LANES-1:0];
  assign backlog_rotated = backlog_doubled[LANES-1:0];

  assign candidate = {ready_rotated & ~backlog_rotated, ready_rotated & backlog_rotated};

  smb_distributor_rank #(
    .WIDTH(2 * LANES),
    .LIMIT(4)
  ) u_pick_rank (
    .bits (candidate),
    .below(candidate_below),
    .total(pick_total)
  );

  for (genvar position = 0; position < 2 * LANES; position++) begin : g_take
    assign take[position] = candidate[position] & ~candidate_below[position][3];
  end

  assign taken_rotated = take[LANES-1:0] | take[2*LANES-1:LANES];
  assign taken_doubled = {taken_rotated, taken_rotated} << priority_base;
  assign lane_issued   = taken_doubled[2*LANES-1:LANES];

  // BUS ORDER
  // The k-th pick by priority goes out on bus slot k. Candidate positions 16 to 31 stand for the same
  // rotated lanes as 0 to 15, so the lane number keeps only the low four bits of the position.
  logic [3:0] bus_lane_next [4];

  for (genvar bus = 0; bus < 4; bus++) begin : g_bus_pick
    logic [2*LANES-1:0] first;
    logic [3:0]         rotated_lane;

    for (genvar position = 0; position < 2 * LANES; position++) begin : g_first
      if (bus == 0) begin : g_lowest
        assign first[position] = take[position] & ~candidate_below[position][0];
      end else begin : g_higher
        assign first[position] = take[position] & candidate_below[position][bus-1] & ~candidate_below[position][bus];
      end
    end

    always_comb begin
      rotated_lane = '0;
      for (int position = 0; position < 2 * LANES; position++) begin
        rotated_lane = rotated_lane | ({4{first[position]}} & 4'(position));
      end
    end

    assign bus_lane_next[bus] = rotated_lane + priority_base;
  end

  // SLOTS LEAVING
  // A slot is its lane's oldest when no older record of the lane is left.
  logic [SLOTS-1:0] lane_match [4];
  logic [SLOTS-1:0] lane_moved;
  logic [SLOTS-1:0] slot_head;
  logic [SLOTS-1:0] slot_leaving;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_leaving
    for (genvar bus = 0; bus < 4; bus++) begin : g_match
      assign lane_match[bus][slot] = bus_valid[bus] & (slot_lane[slot] == bus_lane[bus]);
    end
    assign lane_moved[slot]   = lane_match[0][slot] | lane_match[1][slot] | lane_match[2][slot] | lane_match[3][slot];
    assign slot_head[slot]    = slot_valid[slot] & ((slot_older[slot] == 5'd0) | ((slot_older[slot] == 5'd1) & lane_moved[slot]));
    assign slot_leaving[slot] = slot_head[slot] & lane_issued[slot_lane[slot]];
  end

  // FREE BANKS
  // The pool is eight banks of four slots, and a bank takes at most one record a cycle, so the 4:1
  // record select is built once a bank rather than once a slot. Banks with two or more free slots are
  // filled first, which keeps free slots spread over enough banks for a whole beat.
  localparam int BANK_SLOTS = 4;
  localparam int BANKS = SLOTS / BANK_SLOTS;

  logic [BANKS-1:0]   bank_free;
  logic [BANKS-1:0]   bank_roomy;             // two or more slots free
  logic [2*BANKS-1:0] bank_candidate;
  logic [3:0]         bank_below [2*BANKS];
  logic [3:0]         bank_total;
  logic [3:0]         record_below [4];
  logic [3:0]         record_need;
  logic               in_fire;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_state
    logic [BANK_SLOTS-1:0] held;

    assign held = slot_valid[BANK_SLOTS*bank +: BANK_SLOTS];

    assign bank_free[bank]  = ~&held;
    assign bank_roomy[bank] = ~((held[0] & held[1] & held[2]) | (held[0] & held[1] & held[3]) | (held[0] & held[2] & held[3]) | (held[1] & held[2] & held[3]));
  end

  assign bank_candidate = {bank_free & ~bank_roomy, bank_roomy};

  smb_distributor_rank #(
    .WIDTH(2 * BANKS),
    .LIMIT(4)
  ) u_bank_rank (
    .bits (bank_candidate),
    .below(bank_below),
    .total(bank_total)
  );

  smb_distributor_rank #(
    .WIDTH(4),
    .LIMIT(4)
  ) u_record_rank (
    .bits (in_present),
    .below(record_below),
    .total(record_need)
  );

  assign in_ready = rst_n & ~end_pending & (&(bank_total | ~record_need));
  assign in_fire  = in_valid & in_ready;

  // RECORD LANES AND ORDER
  logic [3:0] record_lane [4];
  logic [4:0] record_older [4];
  logic [2:0] record_same [4];

  for (genvar record = 0; record < 4; record++) begin : g_record
    assign record_lane[record] = in_data[64*record +: 4];
    always_comb begin
      record_same[record] = 3'd0;
      for (int earlier = 0; earlier < record; earlier++) begin
        if (in_present[earlier] && (record_lane[earlier] == record_lane[record])) begin
          record_same[record] = record_same[record] + 3'd1;
        end
      end
    end
    assign record_older[record] = 5'(lane_count[record_lane[record]] - 6'(lane_issued_q[record_lane[record]]) + 6'(record_same[record]));
  end

  // BANK WRITES
  // The k-th record present in a beat goes to the k-th bank by priority, and there to its lowest free slot.
  logic [SLOTS-1:0] slot_write;
  logic [63:0]      bank_record [BANKS];
  logic [4:0]       bank_older [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    logic [3:0] rank;
    logic [3:0] source;
    logic       write;

    assign rank = bank_roomy[bank] ? bank_below[bank] : bank_below[BANKS+bank];

    for (genvar record = 0; record < 4; record++) begin : g_source
      assign source[record] = in_present[record] & (rank == record_below[record]);
    end

    assign write = in_fire & bank_free[bank] & (|source);

    always_comb begin
      bank_record[bank] = '0;
      bank_older[bank]  = '0;
      for (int record = 0; record < 4; record++) begin
        bank_record[bank] = bank_record[bank] | ({64{source[record]}} & in_data[64*record +: 64]);
        bank_older[bank]  = bank_older[bank] | ({5{source[record]}} & record_older[record]);
      end
    end

    for (genvar member = 0; member < BANK_SLOTS; member++) begin : g_member
      logic [BANK_SLOTS-1:0] lower_held;

      assign lower_held = slot_valid[BANK_SLOTS*bank +: BANK_SLOTS] | ~BANK_SLOTS'((1 << member) - 1);
      assign slot_write[BANK_SLOTS*bank+member] = write & ~slot_valid[BANK_SLOTS*bank+member] & (&lower_held);
    end
  end

  // POOL REGISTERS
  // Each slot's record sits behind its own clock gate, so the 2,048 data bits need no hold multiplexer.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [63:0] record_q;

    smb_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[slot] | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record_q <= bank_record[slot/BANK_SLOTS];
    end

    assign slot_data[slot] = record_q;
    assign slot_lane[slot] = record_q[3:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
        slot_taken[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= (slot_valid[slot] & ~slot_leaving[slot]) | slot_write[slot];
        slot_taken[slot] <= slot_leaving[slot];
      end
    end

    // The age is read only while the slot is valid, so it takes no reset.
    always_ff @(posedge clk) begin
      if (slot_write[slot]) begin
        slot_older[slot] <= bank_older[slot/BANK_SLOTS];
      end else begin
        slot_older[slot] <= slot_older[slot] - 5'(lane_moved[slot]);
      end
    end
  end

  // LANE COUNTS AND CREDITS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] arrivals;

    always_comb begin
      arrivals = 3'd0;
      for (int record = 0; record < 4; record++) begin
        if (in_fire && in_present[record] && (record_lane[record] == 4'(lane))) begin
          arrivals = arrivals + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count[lane] <= '0;
        credit[lane]     <= '0;
      end else begin
        lane_count[lane] <= lane_count[lane] - 6'(lane_issued_q[lane]) + 6'(arrivals);
        credit[lane]     <= credit[lane] - 3'(lane_issued_q[lane]) + 3'(credit_returned[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_issued_q <= '0;
      priority_base <= '0;
      bus_valid     <= '0;
    end else begin
      lane_issued_q <= lane_issued;
      priority_base <= priority_base + 4'd1;
      bus_valid     <= pick_total;
    end
  end

  // The lane number is compared only while its bus slot is valid, so it takes no reset.
  always_ff @(posedge clk) begin
    bus_lane <= bus_lane_next;
  end

  // ISSUE REGISTERS
  logic ins_last_next;

  assign ins_last_next = end_pending & ~|slot_valid & ~|bus_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      ins_last    <= 1'b0;
      ins_valid   <= '0;
    end else begin
      end_pending <= (end_pending & ~ins_last_next) | (in_fire & in_last);
      ins_last    <= ins_last_next;
      ins_valid   <= bus_valid;
    end
  end

  // The lane bits come from the pick, and the rest from the slot that left. The bus is held inverted,
  // because the library's flip-flop has only an inverted output and the bus then needs no inverters.
  for (genvar bus = 0; bus < 4; bus++) begin : g_bus
    logic [59:0] bus_record;
    logic [63:0] bus_data_n;

    always_comb begin
      bus_record = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bus_record = bus_record | ({60{slot_taken[slot] & lane_match[bus][slot]}} & slot_data[slot][63:4]);
      end
    end

    always_ff @(posedge clk) begin
      bus_data_n <= ~{bus_record, bus_lane[bus]};
    end

    assign ins_data[64*bus +: 64] = ~bus_data_n;
  end

  // CHECKS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) credit[lane] <= 3'(CREDITS));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(in_fire && end_pending));

endmodule
