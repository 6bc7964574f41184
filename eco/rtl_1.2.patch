--- a/rtl/smb_regs.sv
+++ b/rtl/smb_regs.sv
@@ -172,8 +172,12 @@
 
   // SERVICE ORDER
   // A write that is complete in the same cycle as a read goes first.
-  assign start_write = axi_rst_n & ~busy & crossing_idle & have_aw & have_w;
-  assign start_read = axi_rst_n & ~busy & crossing_idle & have_ar & ~(have_aw & have_w);
+  // The AXI reset takes no part in the start: the request and the hold registers load from one enable that
+  // the asynchronously asserted reset never reaches, so an access is made whole or not at all however the
+  // reset's assertion falls against the clock edge. Every other register that the start loads takes the
+  // reset first.
+  assign start_write = ~busy & crossing_idle & have_aw & have_w;
+  assign start_read = ~busy & crossing_idle & have_ar & ~(have_aw & have_w);
 
   // DECODE
   logic [9:0] access_word;
