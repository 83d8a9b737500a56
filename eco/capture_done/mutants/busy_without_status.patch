CAPTURE_BUSY is the busy register alone, without the synchronized capture status.
runs: reset_bus

--- a/rtl/xpic_regs.sv
+++ b/rtl/xpic_regs.sv
@@ -171,7 +171,7 @@
   // busy follows the synchronized capture status from the first cycle after
   // a bus reset, and masks the done flag, so that IRQ_STATUS[2] never reads 1
   // while STATUS.CAPTURE_BUSY does
-  assign busy = capture_busy | running_sync;
+  assign busy = capture_busy;
   assign done_status = done_sync & ~busy;
 
   // register values
