The completion comes with the 256th take, one cycle before the 256th write.
runs: capture

--- a/rtl/xpic_capture.sv
+++ b/rtl/xpic_capture.sv
@@ -78,7 +78,7 @@
 
   // the 256th write of a capture that was not restarted: a start in the
   // cycle of the 256th take has the unit taking again in the write cycle
-  assign capture_complete = write_valid & (write_address == 8'd255) & ~taking;
+  assign capture_complete = take & (take_address == 8'd255);
 
   assign sram_x_wr_en = write_valid;
   assign sram_x_wr_addr = write_address;
