diff -ru a/rtl/xpic.sv b/rtl/xpic.sv
--- a/rtl/xpic.sv	2026-12-21 04:36:19.595428290 +0000
+++ b/rtl/xpic.sv	2026-12-21 04:36:19.861325457 +0000
@@ -112,6 +112,7 @@
   logic [17:0] coef_rdata;
   logic        capture_start;
   logic        capture_running;
+  logic        capture_complete;
   logic        overflow_event;
   logic        mismatch_event;
   logic [15:0] frame_offset;
@@ -192,6 +193,7 @@
     .coef_rdata         (coef_rdata),
     .capture_start      (capture_start),
     .capture_running    (capture_running),
+    .capture_complete   (capture_complete),
     .overflow_event     (overflow_event),
     .mismatch_event     (mismatch_event),
     .frame_offset       (frame_offset),
@@ -540,6 +542,7 @@
     .scan_en        (scan_en),
     .start          (capture_start),
     .running        (capture_running),
+    .capture_complete (capture_complete),
     .out_valid      (out_valid),
     .out_x_frame    (out_x_frame),
     .out_x_soft_i   (out_x_soft_i),
diff -ru a/rtl/xpic_capture.sv b/rtl/xpic_capture.sv
--- a/rtl/xpic_capture.sv	2026-12-21 04:36:19.595593029 +0000
+++ b/rtl/xpic_capture.sv	2026-12-21 04:36:19.860916108 +0000
@@ -4,6 +4,7 @@
   input  logic        scan_en,
   input  logic        start,
   output logic        running,
+  output logic        capture_complete,
 
   input  logic        out_valid,
   input  logic        out_x_frame,
@@ -75,6 +76,10 @@
     end
   end
 
+  // the 256th write of a capture that was not restarted: a start in the
+  // cycle of the 256th take has the unit taking again in the write cycle
+  assign capture_complete = write_valid & (write_address == 8'd255) & ~taking;
+
   assign sram_x_wr_en = write_valid;
   assign sram_x_wr_addr = write_address;
   assign sram_y_wr_en = write_valid;
diff -ru a/rtl/xpic_regs.sv b/rtl/xpic_regs.sv
--- a/rtl/xpic_regs.sv	2026-12-21 04:36:19.596001147 +0000
+++ b/rtl/xpic_regs.sv	2026-12-21 04:36:19.862189822 +0000
@@ -46,6 +46,7 @@
 
   output logic        capture_start,
   input  logic        capture_running,
+  input  logic        capture_complete,
 
   input  logic        overflow_event,
   input  logic        mismatch_event,
@@ -77,7 +78,7 @@
   localparam logic [3:0] INDEX_CAPTURE = 4'd12;
 
   localparam logic [31:0] ID_VALUE = 32'h5850_4943;
-  localparam logic [31:0] VERSION_VALUE = {16'h0001, 12'd0, 4'(FB_TAPS)};
+  localparam logic [31:0] VERSION_VALUE = {16'h0001, 4'd0, 4'd1, 4'd0, 4'(FB_TAPS)};
 
   localparam logic [2:0] BUS_IDLE = 3'd0;
   localparam logic [2:0] BUS_SRAM_READ = 3'd1;
@@ -104,11 +105,13 @@
   logic        cfg_loaded;
   logic        overflow_flag;
   logic        mismatch_flag;
+  logic        capture_done_flag;
   logic        ready_sync;
   logic        running_sync;
   logic        overflow_sync;
   logic        mismatch_sync;
   logic        loaded_sync;
+  logic        done_sync;
 
   // bus side
   logic [2:0]  bus_state;
@@ -120,6 +123,8 @@
   logic        abandoned;
   logic        capture_transfer;
   logic        capture_busy;
+  logic        busy;
+  logic        done_status;
   logic        sram_latch;
   logic        read_select_y;
   logic [31:0] pin_x;
@@ -133,7 +138,7 @@
   logic [2:0]  order_y;
   logic [7:0]  deskew_x;
   logic [7:0]  deskew_y;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_enable;
 
   // reset of the core seen from aclk
   xpic_reset_sync u_core_alive_sync (
@@ -155,14 +160,20 @@
   );
 
   xpic_sync #(
-    .WIDTH (5)
+    .WIDTH (6)
   ) u_status_sync (
     .clk   (aclk),
     .rst_n (bus_rst_n),
-    .d     ({core_ready, capture_running, mismatch_flag, overflow_flag, cfg_loaded}),
-    .q     ({ready_sync, running_sync, mismatch_sync, overflow_sync, loaded_sync})
+    .d     ({capture_done_flag, core_ready, capture_running, mismatch_flag, overflow_flag, cfg_loaded}),
+    .q     ({done_sync, ready_sync, running_sync, mismatch_sync, overflow_sync, loaded_sync})
   );
 
+  // busy follows the synchronized capture status from the first cycle after
+  // a bus reset, and masks the done flag, so that IRQ_STATUS[2] never reads 1
+  // while STATUS.CAPTURE_BUSY does
+  assign busy = capture_busy | running_sync;
+  assign done_status = done_sync & ~busy;
+
   // register values
   logic [3:0]  word_index;
   logic [31:0] read_value;
@@ -191,10 +202,10 @@
       INDEX_QAM: read_value = {21'd0, order_y, 5'd0, order_x};
       INDEX_DESKEW_X: read_value = {24'd0, deskew_x};
       INDEX_DESKEW_Y: read_value = {24'd0, deskew_y};
-      INDEX_STATUS: read_value = {30'd0, capture_busy, ready_sync};
-      INDEX_IRQ_STATUS: read_value = {30'd0, mismatch_sync, overflow_sync};
-      INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable};
-      INDEX_CAPTURE: read_value = {31'd0, capture_busy};
+      INDEX_STATUS: read_value = {30'd0, busy, ready_sync};
+      INDEX_IRQ_STATUS: read_value = {29'd0, done_status, mismatch_sync, overflow_sync};
+      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable};
+      INDEX_CAPTURE: read_value = {31'd0, busy};
       default: read_value = 32'd0;
     endcase
   end
@@ -246,7 +257,7 @@
         INDEX_IRQ_STATUS: begin
           if (reg_write) begin
             decode_command = COMMAND_CLEAR;
-            decode_data = {30'd0, reg_wdata[1:0] & {2{reg_wstrb[0]}}};
+            decode_data = {29'd0, reg_wdata[2:0] & {3{reg_wstrb[0]}}};
             action = ACTION_CORE;
           end
         end
@@ -285,7 +296,7 @@
         action = ACTION_CORE;
       end
     end else if (is_capture_x | is_capture_y) begin
-      if (reg_write | capture_busy) begin
+      if (reg_write | busy) begin
         action_error = 1'b1;
       end else begin
         action = ACTION_SRAM;
@@ -374,14 +385,14 @@
       order_y <= 3'd0;
       deskew_x <= 8'd0;
       deskew_y <= 8'd0;
-      irq_enable <= 2'b11;
+      irq_enable <= 3'b011;
       irq <= 1'b0;
     end else begin
       reg_done <= 1'b0;
       cap_x_rd_en <= 1'b0;
       cap_y_rd_en <= 1'b0;
       sram_latch <= 1'b0;
-      irq <= |({mismatch_sync, overflow_sync} & irq_enable);
+      irq <= |({done_status, mismatch_sync, overflow_sync} & irq_enable);
 
       if (reg_req) begin
         request_pending <= 1'b1;
@@ -416,7 +427,7 @@
                 end
                 INDEX_DESKEW_X: deskew_x <= merged[7:0];
                 INDEX_DESKEW_Y: deskew_y <= merged[7:0];
-                INDEX_IRQ_ENABLE: irq_enable <= merged[1:0];
+                INDEX_IRQ_ENABLE: irq_enable <= merged[2:0];
                 default: ;
               endcase
             end
@@ -586,7 +597,7 @@
   logic [2:0]  core_command;
   logic [5:0]  core_address;
   logic [17:0] core_data;
-  logic [1:0]  clear_mask;
+  logic [2:0]  clear_mask;
   logic        return_load;
   logic [7:0]  settle_count;
 
@@ -697,7 +708,7 @@
   end
 
   // sticky flags, a new event wins over a clear
-  assign clear_mask = (stage_capture & (core_command == COMMAND_CLEAR)) ? core_data[1:0] : 2'b00;
+  assign clear_mask = (stage_capture & (core_command == COMMAND_CLEAR)) ? core_data[2:0] : 3'b000;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -709,6 +720,16 @@
     end
   end
 
+  // capture done, a start wins over a completion and a completion over a
+  // clear; cleared by the core reset with the capture unit
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      capture_done_flag <= 1'b0;
+    end else begin
+      capture_done_flag <= ~capture_start & (capture_complete | (capture_done_flag & ~clear_mask[2]));
+    end
+  end
+
   // return data, coef_rdata is valid the cycle after coef_rd
   logic return_clk;
 
