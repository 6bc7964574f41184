diff --git a/tb/smb_ref_model.sv b/tb/smb_ref_model.sv
index ba371ba..cb96a8b 100644
--- a/tb/smb_ref_model.sv
+++ b/tb/smb_ref_model.sv
@@ -30,6 +30,19 @@ package smb_ref_model;
     return {record[63:32], 11'b0, record[31:11]};
   endfunction
 
+  // DROP COUNTS
+  localparam int DROPS_MAX = 65535;
+
+  function automatic int count_drops(int count, int drops);
+    return count + drops > DROPS_MAX ? DROPS_MAX : count + drops;
+  endfunction
+
+  // A write clears a lane's count, but a drop in the write's own core cycle
+  // is counted after it, so that no drop is lost.
+  function automatic int clear_drops(bit drop_in_write_cycle);
+    return drop_in_write_cycle ? 1 : 0;
+  endfunction
+
   // A new row takes its head chunk and a spare successor. The spare is filled
   // by the fifth entry, which takes a new spare, and so on every four entries.
   function automatic int chunks_needed(int entries);
@@ -46,14 +59,17 @@ package smb_ref_model;
     int entries[ROWS];
     word_t row_pairs[ROWS][$];
     int drops[LANES];
+    int counted[LANES];                 // drops since the window opened or DROPS was cleared
     int received;
     int admitted;
 
     function new();
       foreach (free_chunks[lane])
         free_chunks[lane] = LANE_CHUNKS;
-      foreach (drops[lane])
+      foreach (drops[lane]) begin
         drops[lane] = 0;
+        counted[lane] = 0;
+      end
       foreach (entries[row])
         entries[row] = 0;
       received = 0;
@@ -71,6 +87,7 @@ package smb_ref_model;
       received++;
       if (free_chunks[lane] < need) begin
         drops[lane]++;
+        counted[lane]++;
         return 1'b0;
       end
       free_chunks[lane] -= need;
@@ -101,6 +118,14 @@ package smb_ref_model;
     function int lane_drops(int lane);
       return drops[lane];
     endfunction
+
+    function int counted_drops(int lane);
+      return counted[lane];
+    endfunction
+
+    function void drops_cleared(int lane, int kept);
+      counted[lane] = kept;
+    endfunction
   endclass
 
   // EXPECTED OUTPUT OF A CLOSED WINDOW
