diff --git a/rtl/smb_core_regs.sv b/rtl/smb_core_regs.sv
index a0ccaac..3fdc86d 100644
--- a/rtl/smb_core_regs.sv
+++ b/rtl/smb_core_regs.sv
@@ -99,12 +99,22 @@ module smb_core_regs (
   end
 
   // DROPS
+  // A write clears the count, and a drop in the clearing cycle counts from zero, so the drop is never lost.
   logic [15:0] drops [16];
+  logic        drops_write;
+
+  assign drops_write = access & write & hit_drops;
 
   for (genvar lane = 0; lane < 16; lane++) begin : g_drops
+    logic clear;
+
+    assign clear = drops_write & (word[3:0] == 4'(lane));
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         drops[lane] <= '0;
+      end else if (clear) begin
+        drops[lane] <= {15'd0, lane_drop[lane]};
       end else if (lane_drop[lane] & (drops[lane] != 16'hFFFF)) begin
         drops[lane] <= drops[lane] + 16'd1;
       end
