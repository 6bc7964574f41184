// Record window that issues up to four records a cycle to the lanes against their credits.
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

  // WINDOW
  logic [SLOTS-1:0] slot_valid;
  logic [3:0]       slot_lane [SLOTS];
  logic [63:0]      slot_data [SLOTS];
  logic [4:0]       slot_older [SLOTS];   // older records of its lane, before the last issue
  logic             slot_first [SLOTS][SLOTS];  // [low][high], low arrived first; low < high only

  // LANES
  logic [2:0]       credit [LANES];       // before the last issue
  logic [5:0]       lane_count [LANES];   // records in the window, before the last issue
  logic [LANES-1:0] lane_issued_q;        // lanes picked in the previous cycle
  logic [LANES-1:0] credit_returned;

  // PICKS AND WINDOW END
  logic [SLOTS-1:0] pick_q [4];
  logic             end_pending;

  // CREDIT INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= crd_return;
    end
  end

  // ELIGIBLE RECORDS
  // Lane state lags the picks by one cycle, and the previous cycle's picks are taken off here.
  logic [LANES-1:0] credit_left;
  logic [SLOTS-1:0] lane_moved;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] eligible;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_left
    assign credit_left[lane] = (credit[lane] > 3'd1) | ((credit[lane] == 3'd1) & ~lane_issued_q[lane]);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_eligible
    assign lane_moved[slot] = lane_issued_q[slot_lane[slot]];
    assign head[slot]       = slot_valid[slot] & ((slot_older[slot] == 5'd0) | ((slot_older[slot] == 5'd1) & lane_moved[slot]));
    assign eligible[slot]   = head[slot] & credit_left[slot_lane[slot]];
  end

  // OLDEST ELIGIBLE
  logic [SLOTS-1:0] older_eligible [SLOTS];
  logic [SLOTS-1:0] oldest;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_oldest
    for (genvar other = 0; other < SLOTS; other++) begin : g_other
      if (other < slot) begin : g_low
        assign older_eligible[slot][other] = eligible[other] & slot_first[other][slot];
      end else if (other > slot) begin : g_high
        assign older_eligible[slot][other] = eligible[other] & ~slot_first[slot][other];
      end else begin : g_self
        assign older_eligible[slot][other] = 1'b0;
      end
    end
    assign oldest[slot] = eligible[slot] & ~|older_eligible[slot];
  end

  // FIRST THREE OF THE REST BY SLOT
  logic [SLOTS-1:0] rest;
  logic [2:0]       rest_below [SLOTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       rest_total;       // only the first three are taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0] pick [4];
  logic [SLOTS-1:0] picked;

  assign rest = eligible & ~oldest;

  smb_distributor_rank #(
    .WIDTH(SLOTS),
    .LIMIT(3)
  ) u_rest_rank (
    .bits (rest),
    .below(rest_below),
    .total(rest_total)
  );

  assign pick[0] = oldest;
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick
    assign pick[1][slot] = rest[slot] & (rest_below[slot] == 3'b000);
    assign pick[2][slot] = rest[slot] & (rest_below[slot] == 3'b001);
    assign pick[3][slot] = rest[slot] & (rest_below[slot] == 3'b011);
  end
  assign picked = pick[0] | pick[1] | pick[2] | pick[3];

  logic [LANES-1:0] lane_issued;
  logic [SLOTS-1:0] picked_lane [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_issued
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign picked_lane[lane][slot] = picked[slot] & (slot_lane[slot] == 4'(lane));
    end
    assign lane_issued[lane] = |picked_lane[lane];
  end

  // FREE SLOTS
  // The k-th record present in a beat goes to the k-th free slot, so a lower slot of one beat holds the older record.
  logic [SLOTS-1:0] free;
  logic [3:0]       free_below [SLOTS];
  logic [3:0]       free_total;
  logic [3:0]       record_below [4];
  logic [3:0]       record_need;
  logic             in_fire;

  assign free = ~slot_valid;

  smb_distributor_rank #(
    .WIDTH(SLOTS),
    .LIMIT(4)
  ) u_free_rank (
    .bits (free),
    .below(free_below),
    .total(free_total)
  );

  smb_distributor_rank #(
    .WIDTH(4),
    .LIMIT(4)
  ) u_record_rank (
    .bits (in_present),
    .below(record_below),
    .total(record_need)
  );

  assign in_ready = rst_n & ~end_pending & (&(free_total | ~record_need));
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

  // SLOT WRITES
  logic [3:0]       slot_source [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [63:0]      write_data [SLOTS];
  logic [4:0]       write_older [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_write
    for (genvar record = 0; record < 4; record++) begin : g_source
      assign slot_source[slot][record] = free[slot] & in_present[record] & (free_below[slot] == record_below[record]);
    end
    assign slot_write[slot] = in_fire & (|slot_source[slot]);
    always_comb begin
      write_data[slot]  = '0;
      write_older[slot] = '0;
      for (int record = 0; record < 4; record++) begin
        write_data[slot]  = write_data[slot] | ({64{slot_source[slot][record]}} & in_data[64*record +: 64]);
        write_older[slot] = write_older[slot] | ({5{slot_source[slot][record]}} & record_older[record]);
      end
    end
  end

  // WINDOW REGISTERS
  // Each slot's record sits behind its own clock gate, so the 2,048 data bits need no hold multiplexer.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    smb_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write[slot] | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (slot_clk)
    );

    logic [63:0] record_q;

    always_ff @(posedge slot_clk) begin
      record_q <= write_data[slot];
    end

    assign slot_data[slot] = record_q;
    assign slot_lane[slot] = record_q[3:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= (slot_valid[slot] & ~picked[slot]) | slot_write[slot];
      end
    end

    // Order and age are read only while the slot is valid, so they take no reset.
    always_ff @(posedge clk) begin
      if (slot_write[slot]) begin
        slot_older[slot] <= write_older[slot];
      end else begin
        slot_older[slot] <= slot_older[slot] - 5'(lane_moved[slot]);
      end
    end

    for (genvar high = slot + 1; high < SLOTS; high++) begin : g_age
      always_ff @(posedge clk) begin
        if (slot_write[high]) begin
          slot_first[slot][high] <= 1'b1;
        end else if (slot_write[slot]) begin
          slot_first[slot][high] <= 1'b0;
        end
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
    end else begin
      lane_issued_q <= lane_issued;
    end
  end

  // ISSUE REGISTERS
  logic ins_last_next;

  assign ins_last_next = end_pending & ~|slot_valid & ~|(pick_q[0] | pick_q[1] | pick_q[2] | pick_q[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      ins_last    <= 1'b0;
    end else begin
      end_pending <= (end_pending & ~ins_last_next) | (in_fire & in_last);
      ins_last    <= ins_last_next;
    end
  end

  for (genvar bus = 0; bus < 4; bus++) begin : g_bus
    logic [63:0] bus_data;

    always_comb begin
      bus_data = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        bus_data = bus_data | ({64{pick_q[bus][slot]}} & slot_data[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_q[bus]    <= '0;
        ins_valid[bus] <= 1'b0;
      end else begin
        pick_q[bus]    <= pick[bus];
        ins_valid[bus] <= |pick_q[bus];
      end
    end

    // A slot that is not picked gives zero, so the data follows its valid bit and needs no reset.
    always_ff @(posedge clk) begin
      ins_data[64*bus +: 64] <= bus_data;
    end
  end

  // CHECKS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) credit[lane] <= 3'(CREDITS));
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(in_fire && end_pending));

endmodule
