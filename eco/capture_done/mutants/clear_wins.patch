A clear wins over a completion in the same cycle.
runs: capture

--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -726,7 +726,7 @@
     if (!core_rst_n) begin
       capture_done_flag <= 1'b0;
     end else begin
-      capture_done_flag <= ~capture_start & (capture_complete | (capture_done_flag & ~clear_mask[2]));
+      capture_done_flag <= ~capture_start & ~clear_mask[2] & (capture_complete | capture_done_flag);
     end
   end
 
