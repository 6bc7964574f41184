// Proof top: the design with free inputs, and the invariants behind lane 0's input buffer.

// PARTS
// Part bank proves the distributor's pick and pool writes cycle by cycle,
// part pool the reset tree and the count of lane 0's records with part bank
// taken as proved, and part lane the rest with both taken as proved. The
// age map's checks are helpers of part pool and are left out elsewhere. With
// TARGET_ONLY, part lane checks the buffer properties alone, to show where a
// faulty copy breaks them.
`ifdef PART_BANK
  `define TARGET_CHECK(expression)
  `define BANK_CHECK(expression) assert (expression)
  `define POOL_CHECK(expression)
  `define AGE_CHECK(expression)
  `define LANE_CHECK(expression)
`elsif PART_POOL
  `define TARGET_CHECK(expression)
  `define BANK_CHECK(expression) assume (expression)
  `define POOL_CHECK(expression) assert (expression)
  `define AGE_CHECK(expression) assert (expression)
  `define LANE_CHECK(expression)
`elsif TARGET_ONLY
  `define TARGET_CHECK(expression) assert (expression)
  `define BANK_CHECK(expression) assume (expression)
  `define POOL_CHECK(expression) assume (expression)
  `define AGE_CHECK(expression)
  `define LANE_CHECK(expression)
`else
  `define TARGET_CHECK(expression) assert (expression)
  `define BANK_CHECK(expression) assume (expression)
  `define POOL_CHECK(expression) assume (expression)
  `define AGE_CHECK(expression)
  `define LANE_CHECK(expression) assert (expression)
`endif

module smb_input_buffer_proof (
  input  logic         clk,          // joined to the core clock after elaboration
  input  logic         sys_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         m_axis_nz_tready,
  input  logic         m_axis_offset_tready
);

  localparam int SLOTS = 32;
  localparam int DEPTH = smb_pkg::CREDITS;

  // DESIGN
  // Functional mode only: test_mode opens every clock gate whatever its
  // enable, so the mutant changes nothing there, and it holds the resets off.
  logic s_axis_tready;

  fathom_smb u_top (
    .ref_clk             (1'b0),
    .sys_rst_n           (sys_rst_n),
    .axi_clk             (1'b0),
    .axi_rst_n           (1'b0),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .m_axis_nz_tdata     (),
    .m_axis_nz_tkeep     (),
    .m_axis_nz_tlast     (),
    .m_axis_nz_tvalid    (),
    .m_axis_nz_tready    (m_axis_nz_tready),
    .m_axis_offset_tdata (),
    .m_axis_offset_tkeep (),
    .m_axis_offset_tlast (),
    .m_axis_offset_tvalid(),
    .m_axis_offset_tready(m_axis_offset_tready),
    .core_clk_out        (),
    .s_axil_awaddr       ('0),
    .s_axil_awprot       ('0),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (),
    .s_axil_wdata        ('0),
    .s_axil_wstrb        ('0),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (),
    .s_axil_bresp        (),
    .s_axil_bvalid       (),
    .s_axil_bready       (1'b1),
    .s_axil_araddr       ('0),
    .s_axil_arprot       ('0),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (),
    .s_axil_rdata        (),
    .s_axil_rresp        (),
    .s_axil_rvalid       (),
    .s_axil_rready       (1'b1),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            ()
  );

  // The design starts in reset, from any register contents.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!sys_rst_n);
    end
  end

  // RESET TREE
  logic [1:0] top_stages;
  logic [1:0] pair_stages;
  logic [1:0] lane_stages;
  logic       top_running;
  logic       lane_running;

  assign top_stages = u_top.u_reset_top.stages;
  assign pair_stages = u_top.u_reset_pair0.stages;
  assign lane_stages = u_top.u_pair0.u_reset_sync.stages;
  assign top_running = u_top.top_rst_n;
  assign lane_running = u_top.u_pair0.local_rst_n;

  // INPUT STAGE
  logic       ready_q;
  logic       main_valid;
  logic       main_last;
  logic       skid_valid;
  logic       skid_last;
  logic       stage_end;
  logic       lane_finished;

  assign ready_q = u_top.u_input_stage.ready_q;
  assign main_valid = u_top.u_input_stage.main_valid;
  assign main_last = u_top.u_input_stage.main_last;
  assign skid_valid = u_top.u_input_stage.skid_valid;
  assign skid_last = u_top.u_input_stage.skid_last;
  assign stage_end = u_top.u_input_stage.end_pending;
  assign lane_finished = u_top.u_input_stage.lane_finished[0];

  // DISTRIBUTOR, LANE 0 ONLY
  logic             pool_end;
  logic             ins_last;
  logic [SLOTS-1:0] slot_mine;         // valid slot holding a record for lane 0
  logic [4:0]       slot_age [SLOTS];  // older records of lane 0 after the last issue
  logic [5:0]       mine_count;
  logic [5:0]       lane_count;
  logic [2:0]       credit;
  logic             issued_q;
  logic             credit_returned;
  logic [2:0]       bus_mine;
  logic [2:0]       ins_mine;

  assign pool_end = u_top.u_distributor.end_pending;
  assign ins_last = u_top.u_distributor.ins_last;
  assign lane_count = u_top.u_distributor.lane_count[0];
  assign credit = u_top.u_distributor.credit[0];
  assign issued_q = u_top.u_distributor.lane_issued_q[0];
  assign credit_returned = u_top.u_distributor.credit_returned[0];

  always_comb begin
    mine_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_mine[slot] = u_top.u_distributor.slot_valid[slot] && u_top.u_distributor.slot_lane[slot] == 4'd0;
      slot_age[slot] = u_top.u_distributor.slot_older[slot] - 5'(issued_q);
      mine_count = mine_count + 6'(slot_mine[slot]);
    end
  end

  always_comb begin
    bus_mine = '0;
    ins_mine = '0;
    for (int bus = 0; bus < 4; bus++) begin
      bus_mine = bus_mine + 3'(u_top.u_distributor.bus_valid[bus] && u_top.u_distributor.bus_lane[bus] == 4'd0);
      ins_mine = ins_mine + 3'(u_top.ins_valid[bus] && u_top.ins_data[64*bus +: 4] == 4'd0);
    end
  end

  // LANE 0
  logic [1:0] phase;
  logic       last_seen;
  logic       sts_done;
  logic [2:0] credits_left;
  logic       crd_return;
  logic       pop;
  logic [2:0] fill_count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       loading;
  logic       first_fill;
  logic       window_over;

  assign phase = u_top.u_pair0.u_lane0.phase;
  assign last_seen = u_top.u_pair0.u_lane0.last_seen;
  assign sts_done = u_top.u_pair0.u_lane0.sts_done;
  assign credits_left = u_top.u_pair0.u_lane0.credits_left;
  assign crd_return = u_top.u_pair0.u_lane0.crd_return;
  assign pop = u_top.u_pair0.u_lane0.pop;
  assign fill_count = u_top.u_pair0.u_lane0.u_input_buffer.fill_count;
  assign write_pointer = u_top.u_pair0.u_lane0.u_input_buffer.write_pointer;
  assign read_pointer = u_top.u_pair0.u_lane0.u_input_buffer.read_pointer;
  assign loading = u_top.u_pair0.u_lane0.u_free_list.loading;

  logic       refill_landing;
  logic [4:0] cache_count;

  assign refill_landing = u_top.u_pair0.u_lane0.u_free_list.refill_landing;
  assign cache_count = u_top.u_pair0.u_lane0.u_free_list.cache_count;

  // Phase codes are those of the lane's own enumeration.
  localparam logic [1:0] FILL = 2'd0;
  localparam logic [1:0] INSERT = 2'd1;
  localparam logic [1:0] COMPACT = 2'd2;

  // Credits are handed out only once the lane inserts, so a lane that still
  // holds all six has not inserted since reset.
  assign first_fill = credits_left == 3'(DEPTH);

  // Lane 0 has taken the window's last record and is closing the window.
  assign window_over = last_seen || phase == COMPACT || sts_done || lane_finished || ins_last;

  // CYCLES SINCE DONE
  // Counted from the cycle of sts_done, which is 0, and held at 7.
  logic [2:0] done_count;
  logic [2:0] done_age;
  logic       refilling;       // filling the cache again after a window

  always_ff @(posedge clk) begin
    if (!lane_running) begin
      done_count <= 3'd7;
    end else if (sts_done) begin
      done_count <= 3'd1;
    end else if (done_count != 3'd7) begin
      done_count <= done_count + 3'd1;
    end
  end

  assign done_age = sts_done ? 3'd0 : done_count;
  assign refilling = phase == FILL && !first_fill && !last_seen;

  // ENTRY WRITES OF THE LAST CYCLE
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_written;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = u_top.u_pair0.u_lane0.u_input_buffer.g_entry[e].entry_write;
  end

  always_ff @(posedge clk) begin
    entry_written <= entry_write;
  end

  // MUTANT
  // Entry 4 is read into the insert pipeline only on a pop with the read
  // pointer at 4, and then it must have been written in the cycle before,
  // when a gate that is always open loads the same record.
  always_comb begin
    if (lane_running) begin
      `TARGET_CHECK(fill_count <= 3'd1);
      `TARGET_CHECK(fill_count == 3'd0 || pop);
      `TARGET_CHECK(!(pop && read_pointer == 3'd4) || entry_written[4]);
      `TARGET_CHECK(fill_count == 3'd0 || entry_written[read_pointer]);
      for (int e = 0; e < DEPTH; e++) begin
        `TARGET_CHECK(!(pop && read_pointer == 3'(e)) || entry_written[e]);
      end
    end
  end

  // RESET INVARIANTS
  always_comb begin
    `POOL_CHECK(top_stages == pair_stages);
    if (lane_stages != 2'b00) begin
      `POOL_CHECK(pair_stages == 2'b11);
    end
    if (top_running && !lane_running) begin
      `LANE_CHECK(phase == FILL);
      `LANE_CHECK(first_fill);
      `LANE_CHECK(!crd_return);
      `LANE_CHECK(!sts_done);
      `LANE_CHECK(!last_seen);
      `LANE_CHECK(fill_count == 3'd0);
      `LANE_CHECK(write_pointer == 3'd0 && read_pointer == 3'd0);
      `LANE_CHECK(u_top.u_pair0.u_lane0.u_free_list.load_word == 6'd0);
      `LANE_CHECK(!lane_finished && !ins_last && !pool_end);
    end
  end

  // LANE INVARIANTS
  always_comb begin
    if (lane_running) begin
      `LANE_CHECK(phase != 2'd3);
      `LANE_CHECK(credits_left <= 3'(DEPTH));
      `LANE_CHECK(write_pointer < 3'(DEPTH) && read_pointer < 3'(DEPTH));
      `LANE_CHECK(write_pointer == (read_pointer + fill_count >= 3'(DEPTH) ? read_pointer + fill_count - 3'(DEPTH) : read_pointer + fill_count));
      `LANE_CHECK(u_top.u_pair0.u_lane0.u_free_list.load_word <= 6'd32);
      if (loading) begin
        `LANE_CHECK(phase == FILL && first_fill);
      end
      if (phase == COMPACT) begin
        `LANE_CHECK(!refill_landing);
        `LANE_CHECK(!last_seen);
      end
      if (phase != COMPACT) begin
        `LANE_CHECK(!u_top.u_pair0.u_lane0.u_walker.successor_pending);
      end
      if (phase != INSERT) begin
        `LANE_CHECK(!u_top.u_pair0.u_lane0.u_insert.update_valid && !u_top.u_pair0.u_lane0.u_insert.write_valid);
      end
    end
  end

  // CREDITS
  // Every credit that lane 0 has handed out is either back in the
  // distributor's count or held by a record on its way to the lane.
  always_comb begin
    if (top_running) begin
      `POOL_CHECK(bus_mine == 3'(issued_q));
      `POOL_CHECK(ins_mine <= 3'd1);
      `LANE_CHECK(credit >= 3'(issued_q));
      `LANE_CHECK(credit <= 3'(DEPTH));
      `LANE_CHECK(4'(credit) + 4'(ins_mine) + 4'(fill_count) + 4'(crd_return) + 4'(credit_returned) == 4'(DEPTH) - 4'(credits_left));
    end
  end

  // PICK AND POOL WRITES
  // Lane 0 is picked for one bus slot at most, and every record of an
  // accepted beat is written to exactly one free slot.
  logic [5:0] written [4];
  logic [2:0] picked;

  always_comb begin
    picked = '0;
    for (int bus = 0; bus < 4; bus++) begin
      picked = picked + 3'(u_top.u_distributor.pick_total[bus] && u_top.u_distributor.bus_lane_next[bus] == 4'd0);
    end
    for (int record = 0; record < 4; record++) begin
      written[record] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        written[record] = written[record] + 6'(u_top.u_distributor.slot_write[slot] && bank_source(slot / 4, record));
      end
    end
  end

  function automatic logic bank_source(input int bank, input int record);
    logic [3:0] source [8];
    source[0] = u_top.u_distributor.g_write[0].source;
    source[1] = u_top.u_distributor.g_write[1].source;
    source[2] = u_top.u_distributor.g_write[2].source;
    source[3] = u_top.u_distributor.g_write[3].source;
    source[4] = u_top.u_distributor.g_write[4].source;
    source[5] = u_top.u_distributor.g_write[5].source;
    source[6] = u_top.u_distributor.g_write[6].source;
    source[7] = u_top.u_distributor.g_write[7].source;
    return source[bank][record];
  endfunction

  always_comb begin
    if (top_running) begin
      `BANK_CHECK(picked == 3'(u_top.u_distributor.lane_issued[0]));
      if (u_top.u_distributor.lane_issued[0]) begin
        `BANK_CHECK(u_top.u_distributor.lane_ready[0]);
      end
      for (int record = 0; record < 4; record++) begin
        `BANK_CHECK(written[record] == 6'(u_top.u_distributor.in_fire && u_top.u_distributor.in_present[record]));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_top.u_distributor.slot_write[slot]) begin
          `BANK_CHECK(!u_top.u_distributor.slot_valid[slot]);
          `BANK_CHECK(3'(bank_source(slot / 4, 0)) + 3'(bank_source(slot / 4, 1)) + 3'(bank_source(slot / 4, 2)) + 3'(bank_source(slot / 4, 3)) == 3'd1);
        end
      end
    end
  end

  // POOL BOOKKEEPING FOR LANE 0
  // The records of lane 0 in the pool carry the ages 0 to n-1 once each,
  // where n is the lane's count after the last issue.
  always_comb begin
    if (top_running) begin
      `POOL_CHECK(lane_count >= 6'(issued_q));
      `POOL_CHECK(lane_count - 6'(issued_q) == mine_count);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_mine[slot]) begin
          `POOL_CHECK(u_top.u_distributor.slot_older[slot] >= 5'(issued_q));
          `POOL_CHECK(6'(slot_age[slot]) < mine_count);
          for (int other = slot + 1; other < SLOTS; other++) begin
            if (slot_mine[other]) begin
              `POOL_CHECK(u_top.u_distributor.slot_older[slot] != u_top.u_distributor.slot_older[other]);
            end
          end
        end
      end
      for (int age = 0; age < SLOTS; age++) begin
        if (6'(age) < mine_count) begin
          `POOL_CHECK(|(slot_mine & age_match(5'(age))));
        end
      end
    end
  end

  function automatic logic [SLOTS-1:0] age_match(input logic [4:0] age);
    for (int slot = 0; slot < SLOTS; slot++) begin
      age_match[slot] = slot_age[slot] == age;
    end
  endfunction

  // AGE MAP
  // A proof register holds, for every age below lane 0's count, the slot of
  // the record with that age. It gives each age its slot by name, so the
  // solver need not search the pool for it, and two records with one age
  // would need two slots under one entry.
  logic [4:0] age_slot [SLOTS];
  logic [4:0] age_slot_next [SLOTS];
  logic [4:0] record_slot [4];
  logic [4:0] record_age [4];
  logic [3:0] record_mine;

  always_comb begin
    for (int record = 0; record < 4; record++) begin
      record_slot[record] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (u_top.u_distributor.slot_write[slot] && bank_source(slot / 4, record)) begin
          record_slot[record] = record_slot[record] | 5'(slot);
        end
      end
      record_age[record] = u_top.u_distributor.record_older[record] - 5'(u_top.u_distributor.lane_issued[0]);
      record_mine[record] = u_top.u_distributor.in_fire && u_top.u_distributor.in_present[record] && u_top.u_distributor.record_lane[record] == 4'd0;
    end
  end

  // An issue moves every age down by one, and each record of lane 0 that
  // arrives takes the age after those already in the pool.
  always_comb begin
    for (int age = 0; age < SLOTS; age++) begin
      if (u_top.u_distributor.lane_issued[0] && age < SLOTS - 1) begin
        age_slot_next[age] = age_slot[age + 1];
      end else begin
        age_slot_next[age] = age_slot[age];
      end
      for (int record = 0; record < 4; record++) begin
        if (record_mine[record] && record_age[record] == 5'(age)) begin
          age_slot_next[age] = record_slot[record];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int age = 0; age < SLOTS; age++) begin
      age_slot[age] <= age_slot_next[age];
    end
  end

  always_comb begin
    if (top_running) begin
      for (int age = 0; age < SLOTS; age++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (6'(age) < mine_count && age_slot[age] == 5'(slot)) begin
            `AGE_CHECK(slot_mine[slot] && slot_age[slot] == 5'(age));
          end
          if (slot_mine[slot] && slot_age[slot] == 5'(age)) begin
            `AGE_CHECK(age_slot[age] == 5'(slot));
          end
        end
      end
    end
  end

  // WINDOW END
  // After a window's last beat no record reaches the pool until every lane
  // has reported done, and lane 0 reports done only after its last record.
  logic stage_last;
  logic quiet;

  assign stage_last = (main_valid && main_last) || (skid_valid && skid_last);
  assign quiet = stage_end && !pool_end && !stage_last && !main_valid && !skid_valid && !ready_q
    && slot_mine == '0 && lane_count == 6'(issued_q) && bus_mine == '0 && ins_mine == '0;

  always_comb begin
    if (top_running) begin
      if (skid_valid) begin
        `LANE_CHECK(main_valid);
      end
      if (main_valid && main_last) begin
        `LANE_CHECK(!skid_valid);
      end
      if (stage_last) begin
        `LANE_CHECK(stage_end && !pool_end);
      end
      if (pool_end) begin
        `LANE_CHECK(stage_end && !main_valid && !skid_valid);
      end
      if (stage_end) begin
        `LANE_CHECK(!ready_q);
      end
      if (!stage_end) begin
        `LANE_CHECK(!pool_end && !ins_last);
      end
      if (stage_end && !pool_end && !stage_last) begin
        `LANE_CHECK(quiet);
      end
    end
    if (top_running) begin
      if (window_over) begin
        `LANE_CHECK(quiet);
      end
      if (stage_end && !pool_end && !stage_last) begin
        `LANE_CHECK(window_over);
      end
      if (lane_finished) begin
        `LANE_CHECK(!sts_done && !last_seen && phase != COMPACT && !ins_last);
      end
      if (sts_done) begin
        `LANE_CHECK(phase == FILL && !last_seen);
      end
      if (ins_last) begin
        `LANE_CHECK(!last_seen && phase != COMPACT);
      end
    end
  end

  // REFILL AFTER A WINDOW
  // The lane inserts again at most five cycles after its sts_done, and the
  // next window's first record reaches it six cycles after at the earliest.
  always_comb begin
    if (lane_running && refilling) begin
      `LANE_CHECK(done_age <= 3'd4);
      `LANE_CHECK(!loading);
      `LANE_CHECK(!ins_last);
      `LANE_CHECK(ins_mine == '0 && bus_mine == '0);
      if (done_age <= 3'd3) begin
        `LANE_CHECK(!pool_end);
        `LANE_CHECK(slot_mine == '0 && lane_count == 6'(issued_q));
      end
      if (done_age <= 3'd2) begin
        `LANE_CHECK(!main_valid && !skid_valid);
      end
      if (done_age <= 3'd1) begin
        `LANE_CHECK(stage_end);
      end
      if (done_age == 3'd1) begin
        `LANE_CHECK(lane_finished);
      end
      case (done_age)
        3'd0: `LANE_CHECK(!refill_landing);
        3'd1: `LANE_CHECK(refill_landing && cache_count <= 5'd8);
        3'd2: `LANE_CHECK(!refill_landing && cache_count >= 5'd8 && cache_count <= 5'd16);
        3'd3: `LANE_CHECK(refill_landing && cache_count == 5'd8);
        default: `LANE_CHECK(!refill_landing && cache_count == 5'd16);
      endcase
    end
  end

endmodule
