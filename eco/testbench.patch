diff --git a/design.json b/design.json
index 659fa9e..4f33210 100644
--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=registers +seed=7",
       "+test=reset_core +seed=8",
       "+test=reset_axi +seed=9",
-      "+test=reset_both +seed=10 +verilator+rand+reset+2"
+      "+test=reset_both +seed=10 +verilator+rand+reset+2",
+      "+test=drops_clear +seed=12"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/fathom_smb_tb.sv b/tb/fathom_smb_tb.sv
index 79da40e..ad9aa2d 100644
--- a/tb/fathom_smb_tb.sv
+++ b/tb/fathom_smb_tb.sv
@@ -227,9 +227,7 @@ module fathom_smb_tb;
     for (int lane = 0; lane < LANES; lane++) begin
       if (window_model.lane_drops(lane) > 0)
         expected_overflow[lane] = 1'b1;
-      expected_drops[lane] += window_model.lane_drops(lane);
-      if (expected_drops[lane] > 65535)
-        expected_drops[lane] = 65535;
+      expected_drops[lane] = count_drops(expected_drops[lane], window_model.counted_drops(lane));
     end
     expected_windows++;
     pair_queue.push_back(expected);
@@ -1357,12 +1355,16 @@ module fathom_smb_tb;
       axil_write(ID, 32'h0, ignored);
       axil_write(PLL_STATUS, 32'hffff_ffff, ignored);
       axil_write(WINDOWS, 32'hffff_ffff, ignored);
-      axil_write(DROPS + 12'h00C, 32'hffff_ffff, ignored);
     end
     check_register(ID, ID_VALUE);
     check_register(PLL_STATUS, 32'h1);
     check_core_registers();
 
+    // a write clears a drop count
+    write_register(DROPS + 12'h00C, 32'hffff_ffff);
+    expected_drops[3] = 0;
+    check_core_registers();
+
     // windows count
     queue_random_window(40, PACK_RANDOM);
     queue_random_window(0, PACK_FULL);
@@ -1418,15 +1420,15 @@ module fathom_smb_tb;
 
   // sys_rst_n falls in the cycle that a core register access is taken, so
   // that the access is still waiting for the core.
-  task automatic core_reset_at_access(input bit write, input bit other_checks);
+  task automatic core_reset_at_access(input bit write, input bit other_checks, input logic [11:0] address = SCRATCH);
     axi_result_t result;
     logic [31:0] status;
     fork
       begin
         if (write)
-          axil_write(SCRATCH, 32'h7777_7777, result);
+          axil_write(address, 32'h7777_7777, result);
         else
-          axil_read(SCRATCH, result);
+          axil_read(address, result);
       end
       begin
         do
@@ -1437,7 +1439,7 @@ module fathom_smb_tb;
       end
     join
     if (result.response != SLVERR)
-      fail($sformatf("%s of SCRATCH pending at sys_rst_n: %s, expected SLVERR", write ? "write" : "read",
+      fail($sformatf("%s of 0x%03h pending at sys_rst_n: %s, expected SLVERR", write ? "write" : "read", address,
                      response_name(result.response)));
     if (other_checks) begin
       check_register(ID, ID_VALUE);
@@ -1707,6 +1709,367 @@ module fathom_smb_tb;
     check_core_registers();
   endtask
 
+  // DROP COUNT CLEARS
+  localparam int ROW_ENTRIES_MAX = 1020;     // entries of one row that a lane's 256 chunks hold
+  localparam int PROBE_WRITE_DELAY = 16;     // axi_clk cycles from a probe's start to its write
+  localparam int PROBE_SPAN = 64;            // core cycles over which a probe's record is moved
+  localparam int SETTLE_CYCLES = 120;        // core cycles for a lone record to reach its count
+
+  real probe_phase = -1.0;
+
+  // 127 rows of one record take 254 chunks and a fifth record on row 0 takes
+  // one more, so each lane is left with one free chunk. A record of local
+  // row 127 then needs two and is always dropped.
+  function automatic void fill_lanes(ref word_t records[$], input logic [15:0] lanes);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lanes[lane]) begin
+        for (int local_row = 0; local_row < 127; local_row++)
+          records.push_back(random_record(16 * local_row + lane));
+        for (int entry = 0; entry < 4; entry++)
+          records.push_back(random_record(lane));
+      end
+  endfunction
+
+  function automatic word_t dropped_record(int lane);
+    return random_record(16 * 127 + lane);
+  endfunction
+
+  // A probe drops a record of a full lane in a chosen core cycle against a
+  // write that starts at a fixed point. core_clk runs at exactly twice
+  // axi_clk, so with the phase held and both taken at once, a record taken
+  // in a given core cycle and the write always meet the same way. A first
+  // record is dropped well before, so that the write has something to clear.
+  task automatic drop_against_write(input int lane, input logic [11:0] address, input logic [31:0] value,
+                                    input int offset);
+    word_t records[$];
+    axi_result_t result;
+    real start;
+    real phase;
+    longint first_cycle;
+    records.push_back(dropped_record(lane));
+    queue_records(records, PACK_SINGLE, 1'b0);
+    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
+    expected_overflow[lane] = 1'b1;
+
+    @(negedge axi_clk);
+    start = $realtime;
+    first_cycle = core_cycle;
+    phase = start - last_core_edge;
+    if (probe_phase < 0.0)
+      probe_phase = phase;
+    else if (phase > probe_phase + 0.002 || phase < probe_phase - 0.002)
+      abort($sformatf("core_clk moved against axi_clk from %0.3f to %0.3f ns", probe_phase, phase));
+    fork
+      begin
+        repeat (PROBE_WRITE_DELAY) @(negedge axi_clk);
+        axil_write(address, value, result);
+      end
+      begin
+        repeat (offset) @(posedge core_clk_out);
+        #(0.1);
+        records.delete();
+        records.push_back(dropped_record(lane));
+        queue_records(records, PACK_SINGLE, 1'b0);
+      end
+    join
+    if (result.response != OKAY)
+      fail($sformatf("probe write 0x%03h: %s, expected OKAY", address, response_name(result.response)));
+    if (result.accepted > start + (PROBE_WRITE_DELAY + 1.5) * AXI_PERIOD + 0.01
+        || result.accepted < start + (PROBE_WRITE_DELAY + 1.5) * AXI_PERIOD - 0.01)
+      abort($sformatf("probe write 0x%03h was not taken at once", address));
+    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
+    if (window_last - first_cycle != offset + 2)
+      abort($sformatf("lane %0d: probe record taken %0d core cycles into the probe, planned %0d", lane,
+                      window_last - first_cycle, offset + 2));
+  endtask
+
+  task automatic overflow_probe(input int lane, input int offset, output bit kept);
+    logic [31:0] value;
+    logic [15:0] others;
+    drop_against_write(lane, OVERFLOW, 32'h1 << lane, offset);
+    read_register(OVERFLOW, value);
+    others = ~(16'h1 << lane);
+    if (value[31:16] != '0 || (value[15:0] & others) !== (expected_overflow & others))
+      fail($sformatf("OVERFLOW %h after a clear of lane %0d, other flags expected %h", value, lane,
+                     expected_overflow & others));
+    kept = value[lane];
+    expected_overflow[lane] = kept;
+  endtask
+
+  // Below the meeting the record is dropped before the clear, above it after.
+  // The read is the first access after the clear.
+  task automatic drops_probe(input int lane, input int offset, input int meeting);
+    logic [31:0] value;
+    int kept;
+    string when;
+    drop_against_write(lane, DROPS + 12'(4 * lane), $urandom(), offset);
+    if (offset < meeting) begin
+      kept = clear_drops(1'b0);
+      when = "before";
+    end
+    else if (offset == meeting) begin
+      kept = clear_drops(1'b1);
+      when = "in";
+    end
+    else begin
+      kept = clear_drops(1'b0) + 1;
+      when = "after";
+    end
+    expected_drops[lane] = 0;
+    window_model.drops_cleared(lane, kept);
+    read_register(DROPS + 12'(4 * lane), value);
+    if (value !== 32'(kept))
+      fail($sformatf("lane %0d: DROPS %0d after a clear with a drop %s the clear's core cycle, expected %0d", lane,
+                     value, when, kept));
+  endtask
+
+  // OVERFLOW keeps a flag set in the cycle of its clearing write, so the
+  // first offset at which the flag survives puts the drop in that cycle. A
+  // write to DROPS goes through the same crossing in the same number of
+  // cycles, so it meets the drop at the same offset.
+  task automatic find_meeting(input int lane, output int meeting);
+    bit kept;
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = PROBE_SPAN - 1;
+    overflow_probe(lane, low, kept);
+    if (kept)
+      abort($sformatf("lane %0d: the earliest probe drop came after the clear of its flag", lane));
+    overflow_probe(lane, high, kept);
+    if (!kept)
+      abort($sformatf("lane %0d: the latest probe drop came before the clear of its flag", lane));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      overflow_probe(lane, middle, kept);
+      if (kept)
+        high = middle;
+      else
+        low = middle;
+    end
+    meeting = high;
+  endtask
+
+  task automatic run_drops_clear();
+    word_t records[$];
+    logic [31:0] value;
+    logic [31:0] previous;
+    logic [31:0] cleared;
+    logic [31:0] values[4];
+    logic [3:0] strobes[4];
+    int counts[LANES];
+    int order[LANES];
+    int probed[4];
+    int lane;
+    int other;
+    int row;
+    int meeting;
+    int meetings;
+    int dropped;
+    bit kept;
+    longint target;
+    longint first_cycle;
+    real started;
+    power_up();
+
+    // a different count in every lane, bit 8 set in some
+    fill_lanes(records, 16'hffff);
+    shuffle(records);
+    queue_records(records, PACK_FULL, 1'b0);
+    records.delete();
+    for (lane = 0; lane < LANES; lane++) begin
+      counts[lane] = 1 + 25 * lane + int'($urandom_range(0, 20));
+      for (int index = 0; index < counts[lane]; index++)
+        records.push_back(dropped_record(lane));
+    end
+    shuffle(records);
+    queue_records(records, PACK_RANDOM);
+    wait_idle();
+    foreach (counts[index])
+      if (expected_drops[index] != counts[index])
+        abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", index, expected_drops[index], counts[index]));
+    check_core_registers();
+
+    // writes beside DROPS leave the counts alone
+    write_register(12'h03C, 32'hffff_ffff);
+    write_register(12'h080, 32'hffff_ffff);
+    write_register(SCRATCH, 32'h0000_ffff);
+    expected_scratch = 32'h0000_ffff;
+    begin
+      axi_result_t ignored;
+      axil_write(WINDOWS, 32'hffff_ffff, ignored);
+    end
+    check_core_registers();
+
+    // Each lane is cleared alone, in random order, by any value and strobe.
+    // The read right after is the first access after the clear.
+    values = '{32'h0, 32'hffff_ffff, 32'h0000_ffff, $urandom()};
+    strobes = '{4'hf, 4'h0, 4'h1, 4'h8};
+    foreach (order[index])
+      order[index] = index;
+    order.shuffle();
+    foreach (order[index]) begin
+      lane = order[index];
+      write_register(DROPS + 12'(4 * lane), values[index % 4], OKAY, strobes[index % 4]);
+      expected_drops[lane] = 0;
+      check_register(DROPS + 12'(4 * lane), 32'h0);
+      check_core_registers();
+    end
+
+    // the clears left every flag set
+    write_register(OVERFLOW, 32'hffff_ffff);
+    expected_overflow = '0;
+    check_core_registers();
+
+    // a drop against a clear, in the first and last lanes and two others
+    probed[0] = 0;
+    probed[1] = LANES - 1;
+    probed[2] = int'($urandom_range(1, LANES - 2));
+    do
+      probed[3] = int'($urandom_range(1, LANES - 2));
+    while (probed[3] == probed[2]);
+    records.delete();
+    fill_lanes(records, 16'(1) << probed[0] | 16'(1) << probed[1] | 16'(1) << probed[2] | 16'(1) << probed[3]);
+    shuffle(records);
+    queue_records(records, PACK_FULL, 1'b0);
+    wait_records(records.size());
+    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
+    meetings = 0;
+    foreach (probed[index]) begin
+      lane = probed[index];
+      find_meeting(lane, meeting);
+      $display("lane %0d: a probe record taken %0d core cycles in is dropped in the cycle of the clear", lane,
+               meeting + 2);
+      drops_probe(lane, meeting - 1, meeting);
+      drops_probe(lane, meeting, meeting);
+      drops_probe(lane, meeting + 1, meeting);
+      overflow_probe(lane, meeting, kept);
+      if (kept)
+        meetings++;
+      else
+        fail($sformatf("lane %0d: the drop no longer met the clear of its flag", lane));
+    end
+    $display("%0d of %0d probed lanes had a drop in the cycle of a DROPS clear", meetings, $size(probed));
+    if (meetings != $size(probed))
+      fail("a drop did not meet a DROPS clear in every probed lane");
+    records.delete();
+    queue_records(records, PACK_FULL);
+    wait_idle();
+    check_core_registers();
+
+    // One long row keeps its lane dropping a record a cycle. The first
+    // window saturates the count and ends, and the clear takes it from 0xFFFF
+    // to 0.
+    lane = int'($urandom_range(0, LANES - 1));
+    row = 16 * int'($urandom_range(0, 127)) + lane;
+    records.delete();
+    for (int index = 0; index < ROW_ENTRIES_MAX + DROPS_MAX + 300; index++)
+      records.push_back(random_record(row));
+    queue_records(records, PACK_FULL);
+    wait_idle(200000.0);
+    if (expected_drops[lane] != DROPS_MAX)
+      abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", lane, expected_drops[lane], DROPS_MAX));
+    check_core_registers();
+    write_register(DROPS + 12'(4 * lane), 32'hffff_ffff);
+    expected_drops[lane] = 0;
+    check_register(DROPS + 12'(4 * lane), 32'h0);
+    check_core_registers();
+
+    // The second window counts to 0xFFFF again, which must hold while the
+    // lane still drops, and is cleared at 0xFFFF in mid-stream.
+    records.delete();
+    for (int index = 0; index < ROW_ENTRIES_MAX + DROPS_MAX + 2000; index++)
+      records.push_back(random_record(row));
+    queue_records(records, PACK_FULL);
+    target = records_taken + ROW_ENTRIES_MAX + DROPS_MAX;
+    started = $realtime;
+    while (records_taken < target) begin
+      @(posedge core_clk_out);
+      if ($realtime - started > 150000.0)
+        abort("the long row stopped");
+    end
+    previous = 0;
+    do begin
+      read_register(DROPS + 12'(4 * lane), value);
+      if (value < previous)
+        fail($sformatf("lane %0d: the count fell from %0d to %0d", lane, previous, value));
+      previous = value;
+      if ($realtime - started > 150000.0)
+        abort($sformatf("lane %0d: the count did not reach 0xFFFF", lane));
+    end while (value != DROPS_MAX);
+    check_register(DROPS + 12'(4 * lane), DROPS_MAX);
+    first_cycle = core_cycle;
+    write_register(DROPS + 12'(4 * lane), $urandom());
+    read_register(DROPS + 12'(4 * lane), cleared);
+    if (!window_open)
+      abort("the long row ended before the clear was read");
+    if (cleared == 0 || cleared > core_cycle - first_cycle)
+      fail($sformatf("lane %0d: %0d drops counted within %0d core cycles of a clear at 0xFFFF", lane, cleared,
+                     core_cycle - first_cycle));
+    wait_idle(200000.0);
+    dropped = closed[closed.size() - 1].records - closed[closed.size() - 1].pairs.size();
+    read_register(DROPS + 12'(4 * lane), value);
+    if (value < cleared || value > dropped - DROPS_MAX)
+      fail($sformatf("lane %0d: %0d drops counted after a clear at 0xFFFF, expected %0d to %0d", lane, value,
+                     cleared, dropped - DROPS_MAX));
+    expected_drops[lane] = int'(value);
+    check_core_registers();
+
+    // The PLL held puts the core in reset, which clears the counts itself, so
+    // what a refused write must leave alone is on the AXI side.
+    lane = int'($urandom_range(0, LANES - 1));
+    expected_core_period = 0.0;
+    write_register(PLL_CTRL, 32'h1);
+    core_reset_known = 1'b1;
+    forget_core_state();
+    repeat (20) @(posedge axi_clk);
+    check_register(PLL_STATUS, 32'h6);
+    write_register(DROPS + 12'(4 * lane), 32'hffff_ffff, SLVERR);
+    check_register(DROPS + 12'(4 * lane), 32'h0, SLVERR);
+    check_register(PLL_CTRL, 32'h1);
+    check_register(PLL_CFG, pll_setting);
+    check_register(PLL_STATUS, 32'h6);
+    check_register(ID, ID_VALUE);
+    write_register(PLL_CTRL, 32'h0);
+    release_pll($realtime);
+    wait_core_ready();
+    check_register(DROPS + 12'(4 * lane), 32'h0);
+    check_core_registers();
+
+    // sys_rst_n falls while a clear waits for the core, and a second clear
+    // comes in reset
+    other = (lane + 1 + int'($urandom_range(0, LANES - 2))) % LANES;
+    records.delete();
+    fill_lanes(records, 16'(1) << lane | 16'(1) << other);
+    for (int index = 0; index < 20; index++) begin
+      records.push_back(dropped_record(lane));
+      records.push_back(dropped_record(other));
+    end
+    queue_records(records, PACK_FULL, 1'b0);
+    wait_records(records.size());
+    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
+    core_reset_at_access(1'b1, 1'b1, DROPS + 12'(4 * lane));
+    write_register(DROPS + 12'(4 * other), 32'hffff_ffff, SLVERR);
+    hold_core_reset();
+    check_register(PLL_CFG, pll_setting);
+    wait_core_ready();
+    check_register(DROPS + 12'(4 * lane), 32'h0);
+    check_register(PLL_CFG, pll_setting);
+    check_core_registers();
+
+    // counting goes on after the reset
+    records.delete();
+    fill_lanes(records, 16'(1) << lane | 16'(1) << other);
+    for (int index = 0; index < 7; index++)
+      records.push_back(dropped_record(lane));
+    for (int index = 0; index < 3; index++)
+      records.push_back(dropped_record(other));
+    queue_records(records, PACK_RANDOM);
+    wait_idle();
+    check_core_registers();
+  endtask
+
   // CLOCKS
   initial begin
     real period;
@@ -1747,6 +2110,7 @@ module fathom_smb_tb;
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
       "reset_both": run_reset_both();
+      "drops_clear": run_drops_clear();
       default: abort($sformatf("unknown test %s", test));
     endcase
     repeat (20) @(posedge axi_clk);
