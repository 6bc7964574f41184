--- a/rtl/smb_regs.sv
+++ b/rtl/smb_regs.sv
@@ -249,10 +249,12 @@
   assign core_refused = (waiting & ~core_running)
                       | ((start_write | start_read) & access_core & ~core_running);
 
+  // The hold registers follow the port while it is idle, so they always hold the access that a start would
+  // announce. The AXI reset gates only the start, and can no longer part the request from them.
   always_ff @(posedge axi_clk) begin
-    if (start_core) begin
-      write <= start_write;
-      address <= start_write ? aw_address : ar_address;
+    if (~busy & crossing_idle) begin
+      write <= have_aw & have_w;
+      address <= (have_aw & have_w) ? aw_address : ar_address;
       write_data <= w_data;
     end
   end
