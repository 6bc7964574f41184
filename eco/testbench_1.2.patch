diff --git a/tb/fathom_smb_tb.sv b/tb/fathom_smb_tb.sv
--- a/tb/fathom_smb_tb.sv
+++ b/tb/fathom_smb_tb.sv
@@ -1861,6 +1861,9 @@
     int counts[LANES];
     int order[LANES];
     int probed[4];
+    int meeting_of[4];
+    int shifts[4];
+    int planned[4];
     int lane;
     int other;
     int row;
@@ -1939,6 +1942,7 @@
     foreach (probed[index]) begin
       lane = probed[index];
       find_meeting(lane, meeting);
+      meeting_of[index] = meeting;
       $display("lane %0d: a probe record taken %0d core cycles in is dropped in the cycle of the clear", lane,
                meeting + 2);
       drops_probe(lane, meeting - 1, meeting);
@@ -1953,6 +1957,46 @@
     $display("%0d of %0d probed lanes had a drop in the cycle of a DROPS clear", meetings, $size(probed));
     if (meetings != $size(probed))
       fail("a drop did not meet a DROPS clear in every probed lane");
+
+    // A clear at 0xFFFF against a drop. The probed lanes count to 0xFFFF
+    // together. The first two are cleared with a drop in the clearing cycle,
+    // the third with one a cycle before and the fourth a cycle after.
+    records.delete();
+    for (int index = 0; index < DROPS_MAX; index++)
+      foreach (probed[slot])
+        records.push_back(dropped_record(probed[slot]));
+    queue_records(records, PACK_FULL, 1'b0);
+    target = records_taken + records.size();
+    started = $realtime;
+    while (records_taken < target) begin
+      @(posedge core_clk_out);
+      if ($realtime - started > 150000.0)
+        abort("the probed lanes stopped taking records");
+    end
+    repeat (SETTLE_CYCLES) @(posedge core_clk_out);
+    shifts = '{0, 0, -1, 1};
+    planned = '{1, 1, 0, 1};
+    meetings = 0;
+    foreach (probed[index]) begin
+      lane = probed[index];
+      if (count_drops(expected_drops[lane], window_model.counted_drops(lane)) != DROPS_MAX)
+        abort($sformatf("lane %0d: the model counts %0d drops, planned %0d", lane,
+                        count_drops(expected_drops[lane], window_model.counted_drops(lane)), DROPS_MAX));
+      check_register(DROPS + 12'(4 * lane), DROPS_MAX);
+      drops_probe(lane, meeting_of[index] + shifts[index], meeting_of[index]);
+      read_register(DROPS + 12'(4 * lane), value);
+      if (value !== 32'(planned[index]))
+        fail($sformatf("lane %0d: DROPS %0d after a clear at 0xFFFF with a drop %0d cycles from the clear's, expected %0d",
+                       lane, value, shifts[index], planned[index]));
+      overflow_probe(lane, meeting_of[index], kept);
+      if (!kept)
+        fail($sformatf("lane %0d: the drop no longer met the clear of its flag", lane));
+      else if (shifts[index] == 0 && value === 32'(planned[index]))
+        meetings++;
+    end
+    $display("%0d lanes cleared at 0xFFFF with a drop in the clearing cycle read 1", meetings);
+    if (meetings != 2)
+      fail("a clear at 0xFFFF did not meet a drop in two lanes");
     records.delete();
     queue_records(records, PACK_FULL);
     wait_idle();
