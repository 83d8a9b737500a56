A capture start leaves the flag as it is.
runs: capture

--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -726,7 +726,7 @@
     if (!core_rst_n) begin
       capture_done_flag <= 1'b0;
     end else begin
-      capture_done_flag <= ~capture_start & (capture_complete | (capture_done_flag & ~clear_mask[2]));
+      capture_done_flag <= capture_complete | (capture_done_flag & ~clear_mask[2]);
     end
   end
 
