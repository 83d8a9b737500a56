diff -ruN a/tb/xpic_capture_monitor.sv b/tb/xpic_capture_monitor.sv
--- a/tb/xpic_capture_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/xpic_capture_monitor.sv	2026-12-21 11:51:04.150719466 +0000
@@ -0,0 +1,205 @@
+`timescale 1ns/1ps
+
+// the sign-off's bench must not reach inside the design, so this monitor is
+// a file of its own that only tests/mutants/run.sh compiles. It binds into
+// xpic and reports through xpic_tb.fail.
+module xpic_capture_monitor (
+  input logic        clk,
+  input logic        aclk,
+  input logic        core_rst_n,
+  input logic        bus_rst_n,
+
+  input logic        request_sync,
+  input logic [2:0]  held_command,
+  input logic [31:0] held_data,
+  input logic [2:0]  clear_command,
+  input logic [2:0]  capture_command,
+  input logic        capture_start,
+  input logic        capture_running,
+
+  input logic        out_valid,
+  input logic        x_write,
+  input logic [7:0]  x_address,
+  input logic        y_write,
+  input logic [7:0]  y_address,
+
+  input logic        flag,
+  input logic        running_sync,
+  input logic        done_sync,
+  input logic        busy,
+  input logic        done_status
+);
+
+  int failures = 0;
+
+  function automatic void complain(string message);
+    failures++;
+    if (failures <= 10)
+      xpic_tb.fail({"capture monitor: ", message});
+    else
+      xpic_tb.failures++;
+  endfunction
+
+  // core side, judged at each clk edge on the cycle that the edge ends
+  bit core_seen = 0;
+  int request_cycle = 0;
+  logic [2:0] command = 0;
+  logic [31:0] data = 0;
+  bit taking = 0;
+  int takes = 0;
+  bit write_due = 0;
+  int write_entry = 0;
+  bit complete_due = 0;
+  bit flag_model = 0;
+
+  int core_cycles = 0;
+  int clears = 0;
+  int starts = 0;
+  int completions = 0;
+  int clear_on_completion = 0;
+  int start_on_last_take = 0;
+  int start_on_last_write = 0;
+
+  always @(posedge clk) begin
+    bit clear_now;
+    bit start_now;
+    bit take_now;
+    bit complete_now;
+
+    if (!core_rst_n) begin
+      if (core_seen && flag !== 1'b0)
+        complain($sformatf("flag %b in core reset", flag));
+      core_seen = 1;
+      request_cycle = 0;
+      taking = 0;
+      takes = 0;
+      write_due = 0;
+      complete_due = 0;
+      flag_model = 0;
+    end
+    else if (core_seen) begin
+      core_cycles++;
+
+      // the flag as the last edge left it
+      if (flag !== flag_model) begin
+        complain($sformatf("flag %b, want %b", flag, flag_model));
+        flag_model = flag;
+      end
+      if (flag === 1'b1 && capture_running === 1'b1)
+        complain("flag set while the core captures");
+
+      // held data is taken in the first cycle of the synchronized request,
+      // a clear acts in the second and a start in the third
+      request_cycle = request_sync ? request_cycle + 1 : 0;
+      if (request_cycle == 1) begin
+        command = held_command;
+        data = held_data;
+      end
+      clear_now = request_cycle == 2 && command == clear_command && data[2];
+      start_now = request_cycle == 3 && command == capture_command;
+      if (capture_start !== start_now)
+        complain($sformatf("capture_start %b in cycle %0d of the synchronized request, command %0d",
+                           capture_start, request_cycle, command));
+
+      // takes and writes of the capture
+      complete_now = complete_due;
+      if (x_write !== write_due || y_write !== write_due)
+        complain($sformatf("capture writes %b %b, want %b", x_write, y_write, write_due));
+      else if (write_due && (x_address != 8'(write_entry) || y_address != 8'(write_entry)))
+        complain($sformatf("capture writes entries %0d %0d, want %0d", x_address, y_address, write_entry));
+      if (capture_running !== (taking || write_due))
+        complain($sformatf("capture_running %b, capture taking %b writing %b", capture_running, taking, write_due));
+
+      take_now = taking && out_valid;
+      write_due = take_now;
+      write_entry = takes;
+      complete_due = take_now && takes == 255 && !start_now;
+      if (start_now && take_now && takes == 255)
+        start_on_last_take++;
+      if (take_now)
+        takes++;
+      if (takes == 256)
+        taking = 0;
+      if (start_now) begin
+        taking = 1;
+        takes = 0;
+      end
+
+      // a start wins over a completion, and a completion over a clear
+      clears += int'(clear_now);
+      starts += int'(start_now);
+      completions += int'(complete_now);
+      clear_on_completion += int'(clear_now && complete_now);
+      start_on_last_write += int'(start_now && complete_now);
+      flag_model = !start_now && (complete_now || (flag_model && !clear_now));
+    end
+  end
+
+  // bus side, judged at each aclk edge
+  bit bus_seen = 0;
+  logic [1:0] flag_history = 0;
+  int history = 0;
+  int bus_cycles = 0;
+  int busy_after_reset = 0;
+
+  always @(posedge aclk) begin
+    if (!bus_rst_n) begin
+      bus_seen = 1;
+      history = 0;
+    end
+    else if (bus_seen && core_seen) begin
+      bus_cycles++;
+      if (running_sync === 1'b1 && busy !== 1'b1)
+        complain("CAPTURE_BUSY 0 while the synchronized capture status is 1");
+      if (running_sync === 1'b1 && history < 4)
+        busy_after_reset++;
+      if (done_status !== (done_sync & ~busy))
+        complain($sformatf("IRQ_STATUS[2] %b, synchronized flag %b, CAPTURE_BUSY %b", done_status, done_sync, busy));
+      if (history >= 2 && done_sync !== flag_history[1])
+        complain($sformatf("synchronized flag %b, flag %b two aclk edges before", done_sync, flag_history[1]));
+      flag_history = {flag_history[0], flag};
+      history++;
+    end
+  end
+
+  final begin
+    string test;
+
+    test = "";
+    void'($value$plusargs("test=%s", test));
+    $display("capture monitor: %0d clk and %0d aclk cycles; %0d clears, %0d starts, %0d completions; a clear in the completion cycle %0d times, a start in the cycle of the 256th take %0d and of the 256th write %0d times; capture status in the first 4 aclk cycles after a bus reset %0d times",
+             core_cycles, bus_cycles, clears, starts, completions, clear_on_completion, start_on_last_take,
+             start_on_last_write, busy_after_reset);
+    if (test == "capture" && (clear_on_completion == 0 || start_on_last_take == 0 || start_on_last_write == 0))
+      $display("BENCH FAIL capture monitor: the capture run missed a same-cycle collision of the flag");
+    if (test == "reset_bus" && busy_after_reset == 0)
+      $display("BENCH FAIL capture monitor: the reset_bus run never released a bus reset while the core captured");
+    if (failures > 0)
+      $display("BENCH FAIL capture monitor: %0d checks failed", failures);
+  end
+
+endmodule
+
+bind xpic xpic_capture_monitor u_capture_monitor (
+  .clk             (clk),
+  .aclk            (aclk),
+  .core_rst_n      (core_rst_n),
+  .bus_rst_n       (bus_rst_n),
+  .request_sync    (u_regs.request_sync),
+  .held_command    (u_regs.held_command),
+  .held_data       (u_regs.held_data),
+  .clear_command   (u_regs.COMMAND_CLEAR),
+  .capture_command (u_regs.COMMAND_CAPTURE),
+  .capture_start   (capture_start),
+  .capture_running (capture_running),
+  .out_valid       (out_valid),
+  .x_write         (capture_x_wr_en),
+  .x_address       (capture_x_wr_addr),
+  .y_write         (capture_y_wr_en),
+  .y_address       (capture_y_wr_addr),
+  .flag            (u_regs.capture_done_flag),
+  .running_sync    (u_regs.running_sync),
+  .done_sync       (u_regs.done_sync),
+  .busy            (u_regs.busy),
+  .done_status     (u_regs.done_status)
+);
diff -ruN a/tb/xpic_tb.sv b/tb/xpic_tb.sv
--- a/tb/xpic_tb.sv	2026-12-21 11:51:00.635382431 +0000
+++ b/tb/xpic_tb.sv	2026-12-21 11:51:06.519902075 +0000
@@ -10,7 +10,7 @@
   localparam int SYMBOL_START_EDGE = 258;
 
   localparam int MAX_PAIRS = 4096;
-  localparam int MAX_OUTPUTS = 32768;
+  localparam int MAX_OUTPUTS = 65536;
   localparam int MAX_TAGS = 65536;
   localparam int AXI_TIMEOUT = 2000;
   localparam int WATCHDOG_NS = 3_000_000;
@@ -576,6 +576,150 @@
   assert property (bus_outputs_known) else fail("unknown AXI control output");
   assert property (core_outputs_known) else fail("unknown output valid");
 
+  // flops start unknown until a reset edge has reached them
+  bit bus_reset_released = 0;
+
+  always @(posedge aresetn)
+    bus_reset_released = 1;
+
+  property irq_low_in_bus_reset;
+    @(posedge aclk) disable iff (!bus_reset_released)
+      !aresetn |-> !irq;
+  endproperty
+
+  assert property (irq_low_in_bus_reset) else fail("irq high while aresetn is low");
+
+  // capture-done ordering seen at the ports. Once IRQ_STATUS has read
+  // CAPTURE_DONE = 1, or irq has risen while a test allows no other cause,
+  // the capture is over until the next start write is accepted: STATUS and
+  // CAPTURE read no busy, and capture reads accepted from then on are OKAY.
+  bit irq_is_capture_done = 0;
+  bit capture_shown_done = 0;
+  bit irq_sampled = 0;
+  logic [11:0] monitor_read_address = 0;
+  bit monitor_read_after_done = 0;
+  bit monitor_address_seen = 0;
+  bit monitor_data_seen = 0;
+  logic [11:0] monitor_write_address = 0;
+  logic [31:0] monitor_write_data = 0;
+  logic [3:0] monitor_write_strobe = 0;
+  real start_accept_ns = 0;
+  int done_reads = 0;
+  int reads_after_done = 0;
+
+  function automatic bit capture_memory(logic [11:0] address);
+    return address >= CAPX && address <= 12'hBFF;
+  endfunction
+
+  always @(posedge aclk) begin
+    if (irq_is_capture_done && irq && !irq_sampled)
+      capture_shown_done = 1;
+    irq_sampled = irq;
+
+    if (!aresetn) begin
+      monitor_address_seen = 0;
+      monitor_data_seen = 0;
+    end
+    else begin
+      if (s_axi_rvalid && s_axi_rready) begin
+        if (monitor_read_address[11:2] == IRQ_STATUS[11:2] && s_axi_rresp == OKAY && s_axi_rdata[2]) begin
+          capture_shown_done = 1;
+          done_reads++;
+        end
+        if (monitor_read_after_done) begin
+          reads_after_done++;
+          if (monitor_read_address[11:2] == STATUS[11:2] && s_axi_rdata[1])
+            fail($sformatf("STATUS %h reads CAPTURE_BUSY after CAPTURE_DONE was shown", s_axi_rdata));
+          if (monitor_read_address[11:2] == CAPTURE[11:2] && s_axi_rdata[0])
+            fail($sformatf("CAPTURE %h reads busy after CAPTURE_DONE was shown", s_axi_rdata));
+          if (capture_memory(monitor_read_address) && s_axi_rresp != OKAY)
+            fail($sformatf("capture read of %h after CAPTURE_DONE was shown answered %0d", monitor_read_address, s_axi_rresp));
+        end
+      end
+      if (s_axi_arvalid && s_axi_arready) begin
+        monitor_read_address = s_axi_araddr;
+        monitor_read_after_done = capture_shown_done;
+      end
+
+      if (s_axi_awvalid && s_axi_awready) begin
+        monitor_address_seen = 1;
+        monitor_write_address = s_axi_awaddr;
+      end
+      if (s_axi_wvalid && s_axi_wready) begin
+        monitor_data_seen = 1;
+        monitor_write_data = s_axi_wdata;
+        monitor_write_strobe = s_axi_wstrb;
+      end
+      if (monitor_address_seen && monitor_data_seen) begin
+        if (monitor_write_strobe[0] && monitor_write_address[11:2] == CAPTURE[11:2] && monitor_write_data[0]) begin
+          capture_shown_done = 0;
+          start_accept_ns = $realtime;
+        end
+        if (monitor_write_strobe[0] && monitor_write_address[11:2] == IRQ_STATUS[11:2] && monitor_write_data[2])
+          capture_shown_done = 0;
+        monitor_address_seen = 0;
+        monitor_data_seen = 0;
+      end
+    end
+  end
+
+  // irq changes, each at the aclk edge that made it
+  real irq_change_ns [$];
+  bit irq_change_level [$];
+  bit irq_logged = 0;
+
+  always @(negedge aclk)
+    if (irq != irq_logged) begin
+      irq_logged = irq;
+      irq_change_ns.push_back($realtime - aclk_period_ns / 2.0);
+      irq_change_level.push_back(irq);
+    end
+
+  function automatic bit irq_high_between(real from_ns, real to_ns);
+    bit level;
+    level = 0;
+    foreach (irq_change_ns[k]) begin
+      if (irq_change_ns[k] <= from_ns)
+        level = irq_change_level[k];
+      else if (irq_change_ns[k] <= to_ns && irq_change_level[k])
+        return 1;
+    end
+    return level;
+  endfunction
+
+  function automatic real irq_rise_after(real from_ns);
+    foreach (irq_change_ns[k])
+      if (irq_change_ns[k] > from_ns && irq_change_level[k])
+        return irq_change_ns[k];
+    return -1.0;
+  endfunction
+
+  // recent rising aclk edges
+  localparam int ACLK_EDGES = 4096;
+  real aclk_edge_ns [ACLK_EDGES];
+  int aclk_edges = 0;
+
+  always @(posedge aclk) begin
+    aclk_edge_ns[aclk_edges % ACLK_EDGES] = $realtime;
+    aclk_edges++;
+  end
+
+  // the count-th rising aclk edge after a time, or -1 if not recorded
+  function automatic real aclk_edge_after(real from_ns, int count);
+    int k;
+    k = aclk_edges;
+    while (k > 0 && k > aclk_edges - ACLK_EDGES && aclk_edge_ns[(k - 1) % ACLK_EDGES] > from_ns)
+      k--;
+    if (k == aclk_edges - ACLK_EDGES || k + count - 1 >= aclk_edges)
+      return -1.0;
+    return aclk_edge_ns[(k + count - 1) % ACLK_EDGES];
+  endfunction
+
+  // time of the rising clk edge that made the cycle count n
+  function automatic real clk_edge_ns(int n);
+    return (real'(n) - 0.5) * clk_period_ns;
+  endfunction
+
   // AXI master
   int ready_delay = 0;
 
@@ -1258,6 +1402,8 @@
       read_expect(coef_address(1, 1, 0), 0, OKAY);
       read_expect(QAM, 32'h0104, OKAY);
     end
+
+    capture_core_reset_case();
   endtask
 
   // rst_n pulses for 3 ns, between two aclk edges, while an access that
@@ -1481,6 +1627,8 @@
       read_expect(ID, 32'h58504943, OKAY);
     end
 
+    capture_bus_reset_case();
+
     clocks(500);
     stream_stop();
     drain();
@@ -2069,6 +2217,721 @@
     capture_check(start_count, end_count);
     stream_stop();
     drain();
+
+    capture_irq_cases();
+    capture_collision_sweeps();
+    stream_stop();
+    drain();
+  endtask
+
+  // capture-done interrupt (release 1.2)
+
+  // a read presented in the current aclk cycle, for an access in the first
+  // cycle after an event
+  task automatic read_here(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
+    int guard;
+    bit address_hit;
+
+    s_axi_araddr = address;
+    s_axi_arprot = 3'(next_random());
+    s_axi_arvalid = 1;
+    s_axi_rready = 1;
+    response = ABORTED;
+    data = 0;
+    address_hit = 0;
+    guard = 0;
+    while (response == ABORTED && guard < AXI_TIMEOUT) begin
+      @(negedge aclk);
+      guard++;
+      if (address_hit)
+        s_axi_arvalid = 0;
+      address_hit = s_axi_arready;
+      if (s_axi_rvalid) begin
+        response = s_axi_rresp;
+        data = s_axi_rdata;
+      end
+    end
+    if (response == ABORTED)
+      fail($sformatf("read of %h never answered", address));
+    @(negedge aclk);
+    s_axi_arvalid = 0;
+    s_axi_rready = 0;
+  endtask
+
+  // AW and W together to the idle slave at the first aclk edge after clk
+  // edge at_cycle - 1. a0 is the clk edge count at that aclk edge (A0) and
+  // a0_ns its time, and irq_at_response the level of irq when BVALID is seen.
+  task automatic write_at_cycle(logic [11:0] address, logic [31:0] data, int at_cycle, output int a0,
+                                output real a0_ns, output logic [1:0] response, output bit irq_at_response);
+    int guard;
+    bit address_hit;
+
+    @(negedge aclk);
+    while (cycle + 1 < at_cycle)
+      @(negedge aclk);
+    s_axi_awaddr = address;
+    s_axi_awprot = 3'(next_random());
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1;
+    s_axi_wvalid = 1;
+    s_axi_bready = 1;
+    @(posedge aclk);
+    a0 = cycle;
+    a0_ns = $realtime;
+
+    response = ABORTED;
+    irq_at_response = 0;
+    address_hit = 0;
+    guard = 0;
+    while (response == ABORTED && guard < AXI_TIMEOUT) begin
+      @(negedge aclk);
+      guard++;
+      if (address_hit) begin
+        s_axi_awvalid = 0;
+        s_axi_wvalid = 0;
+      end
+      address_hit = s_axi_awready && s_axi_wready;
+      if (s_axi_bvalid) begin
+        response = s_axi_bresp;
+        irq_at_response = irq;
+      end
+    end
+    if (response == ABORTED)
+      fail($sformatf("write of %h never answered", address));
+    @(negedge aclk);
+    s_axi_awvalid = 0;
+    s_axi_wvalid = 0;
+    s_axi_bready = 0;
+  endtask
+
+  // both streams skip count cycles, and the outputs as many
+  task automatic stream_gap(int count);
+    int keep_x;
+    int keep_y;
+
+    @(posedge clk);
+    keep_x = limit_x;
+    keep_y = limit_y;
+    limit_x = sent_x;
+    limit_y = sent_y;
+    repeat (count) @(posedge clk);
+    limit_x = keep_x;
+    limit_y = keep_y;
+  endtask
+
+  // output pair that left at clk edge count n, or -1
+  function automatic int output_at(int n);
+    if (out_count > MAX_OUTPUTS)
+      return -1;
+    for (int k = out_count - 1; k >= 0; k--) begin
+      if (k >= MAX_OUTPUTS || out_edge[k] > n)
+        continue;
+      return out_edge[k] == n ? k : -1;
+    end
+    return -1;
+  endfunction
+
+  // output pair held in capture entry 0
+  task automatic capture_first(int window_start, int window_end, output int first);
+    logic [31:0] word;
+
+    first = -1;
+    read_ok(CAPX, word);
+    for (int k = window_start; k <= window_end && k < out_count && k < MAX_OUTPUTS; k++)
+      if (out_x_word[k][27:0] == word[27:0]) begin
+        first = k;
+        break;
+      end
+    if (first < 0)
+      fail($sformatf("capture word 0 %h matches no output from %0d to %0d", word, window_start, window_end));
+  endtask
+
+  task automatic capture_entry_check(int entry, int pair);
+    logic [31:0] word;
+    logic [31:0] want;
+
+    read_ok(12'(CAPX + 4 * entry), word);
+    want = {3'(tag_order_x), out_x_word[pair][38], out_x_word[pair][27:0]};
+    if (word != want)
+      fail($sformatf("CAPX entry %0d %h, want %h of output %0d", entry, word, want, pair));
+    read_ok(12'(CAPY + 4 * entry), word);
+    want = {3'(tag_order_y), out_y_word[pair][38], out_y_word[pair][27:0]};
+    if (word != want)
+      fail($sformatf("CAPY entry %0d %h, want %h of output %0d", entry, word, want, pair));
+  endtask
+
+  // whole memory check with the streams held, so the outputs stay few
+  task automatic capture_check_held(int window_start, int window_end);
+    stream_stop();
+    capture_check(window_start, window_end);
+    run_x = 1;
+    run_y = 1;
+  endtask
+
+  // STATUS follows every IRQ_STATUS read of CAPTURE_DONE = 1, for the monitor
+  task automatic read_irq_status(output logic [31:0] data);
+    logic [31:0] status;
+    read_ok(IRQ_STATUS, data);
+    if (data[2])
+      read_ok(STATUS, status);
+  endtask
+
+  task automatic wait_capture_flag(output real shown_ns);
+    logic [31:0] data;
+    int guard;
+
+    shown_ns = -1.0;
+    guard = 0;
+    do begin
+      read_irq_status(data);
+      if (data[1:0] != 0)
+        fail($sformatf("IRQ_STATUS %h while waiting for CAPTURE_DONE", data));
+      if (++guard > 1000) begin
+        fail("CAPTURE_DONE never read 1");
+        return;
+      end
+    end while (!data[2]);
+    shown_ns = $realtime;
+  endtask
+
+  // returns at the falling aclk edge after irq rose
+  task automatic wait_irq(output real rise_ns);
+    int guard;
+
+    guard = 0;
+    @(negedge aclk);
+    while (!irq && guard < 2000) begin
+      @(negedge aclk);
+      guard++;
+    end
+    if (!irq)
+      fail("irq never rose");
+    rise_ns = $realtime - aclk_period_ns / 2.0;
+  endtask
+
+  // irq stays low from the aclk edge after the start write's acceptance
+  // until the output of the capture's last pair. The capture writes each
+  // pair in the cycle of its output valid, so the flag is set at the next
+  // clk edge, IRQ_STATUS[2] reads 1 by the 4th aclk edge after it and irq
+  // rises by the 5th.
+  real irq_latency_min = 1.0e9;
+  real irq_latency_max = 0.0;
+
+  task automatic check_irq_window(real accept_ns, int last, string label);
+    real last_ns;
+    real rise_ns;
+    real bound_ns;
+
+    last_ns = clk_edge_ns(out_edge[last]);
+    if (irq_high_between(accept_ns + aclk_period_ns + 1.0, last_ns))
+      fail($sformatf("irq high between the start write accepted at %0.1f ns and the last pair at %0.1f ns (%s)",
+                     accept_ns, last_ns, label));
+    rise_ns = irq_rise_after(last_ns);
+    bound_ns = aclk_edge_after(last_ns + clk_period_ns, 5);
+    if (rise_ns < 0.0 || bound_ns < 0.0 || rise_ns > bound_ns + 1.0)
+      fail($sformatf("irq rose at %0.1f ns, the last pair left at %0.1f ns, want by the 5th aclk edge after the next clk edge at %0.1f ns (%s)",
+                     rise_ns, last_ns, bound_ns, label));
+    else begin
+      if (rise_ns - last_ns < irq_latency_min)
+        irq_latency_min = rise_ns - last_ns;
+      if (rise_ns - last_ns > irq_latency_max)
+        irq_latency_max = rise_ns - last_ns;
+    end
+  endtask
+
+  task automatic capture_irq_cases();
+    logic [31:0] data;
+    logic [31:0] early;
+    logic [1:0] response;
+    int start_count;
+    int end_count;
+    int first;
+    real accept_ns;
+    real rise_ns;
+    real shown_ns;
+
+    set_pattern(1, 1, 0, 0, 0);
+    stream_start(60000);
+    clocks(100);
+    irq_is_capture_done = 1;
+
+    // the earlier captures left the flag, irq low while bit 2 is disabled
+    read_irq_status(data);
+    if (data != 4 || irq)
+      fail($sformatf("IRQ_STATUS %h irq %b after completed captures, CAPTURE_DONE disabled", data, irq));
+    write_ok(IRQ_STATUS, 4);
+    read_expect(IRQ_STATUS, 0, OKAY);
+
+    // ordinary capture with irq enabled
+    write_ok(IRQ_ENABLE, 7);
+    read_expect(IRQ_ENABLE, 7, OKAY);
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    accept_ns = start_accept_ns;
+    read_expect(IRQ_STATUS, 0, OKAY);
+    read_expect(CAPX, 0, SLVERR);
+    wait_irq(rise_ns);
+    read_here(CAPX, early, response);
+    if (response != OKAY)
+      fail($sformatf("CAPX read presented in the first cycle after irq rose answered %0d", response));
+    read_irq_status(data);
+    if (data != 4 || !irq)
+      fail($sformatf("IRQ_STATUS %h irq %b after the capture, want CAPTURE_DONE", data, irq));
+    read_expect(STATUS, 1, OKAY);
+    read_expect(CAPTURE, 0, OKAY);
+    capture_first(start_count, end_count, first);
+    if (first >= 0) begin
+      if (early != {3'(tag_order_x), out_x_word[first][38], out_x_word[first][27:0]})
+        fail($sformatf("CAPX read in the first cycle after irq rose returned %h, entry 0 is output %0d", early, first));
+      check_irq_window(accept_ns, first + 255, "ordinary capture");
+    end
+    capture_check_held(start_count, end_count);
+
+    // W1C: 0 in bit 2 or no strobe leaves the flag, 1 clears it by the
+    // write response
+    write_ok(IRQ_STATUS, 3);
+    read_irq_status(data);
+    if (data != 4 || !irq)
+      fail($sformatf("IRQ_STATUS %h irq %b after writing 3, want CAPTURE_DONE kept", data, irq));
+    write_expect(IRQ_STATUS, 4, 4'h0, OKAY);
+    read_irq_status(data);
+    if (data != 4 || !irq)
+      fail($sformatf("IRQ_STATUS %h irq %b after writing 4 with no strobe, want CAPTURE_DONE kept", data, irq));
+    write_ok(IRQ_STATUS, 4);
+    if (irq)
+      fail("irq high after the write response of the CAPTURE_DONE clear");
+    read_expect(IRQ_STATUS, 0, OKAY);
+
+    // flag set with bit 2 disabled: no irq until it is enabled
+    write_ok(IRQ_ENABLE, 3);
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    accept_ns = start_accept_ns;
+    wait_capture_flag(shown_ns);
+    aclocks(8);
+    if (irq || irq_high_between(accept_ns, $realtime))
+      fail("irq rose after a capture with CAPTURE_DONE disabled");
+    read_irq_status(data);
+    if (data != 4)
+      fail($sformatf("IRQ_STATUS %h with CAPTURE_DONE disabled, want 4", data));
+    capture_first(start_count, end_count, first);
+    if (first >= 0)
+      capture_entry_check(255, first + 255);
+    write_ok(IRQ_ENABLE, 7);
+    aclocks(2);
+    if (!irq)
+      fail("irq low after enabling a set CAPTURE_DONE");
+    write_ok(IRQ_ENABLE, 3);
+    aclocks(2);
+    if (irq)
+      fail("irq high after disabling CAPTURE_DONE");
+    write_ok(IRQ_ENABLE, 7);
+    aclocks(2);
+    if (!irq)
+      fail("irq low after enabling a set CAPTURE_DONE again");
+
+    // a new capture while that flag is still set and enabled
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    accept_ns = start_accept_ns;
+    if (irq)
+      fail("irq high after the start write, from the flag of the last capture");
+    read_expect(IRQ_STATUS, 0, OKAY);
+    read_expect(CAPX + 12'h1C, 0, SLVERR);
+    read_expect(CAPY + 12'h200, 0, SLVERR);
+    wait_capture_flag(shown_ns);
+    capture_first(start_count, end_count, first);
+    if (first >= 0) begin
+      check_irq_window(accept_ns, first + 255, "flag left by the last capture");
+      if (shown_ns <= clk_edge_ns(out_edge[first + 255]))
+        fail("IRQ_STATUS read CAPTURE_DONE before the capture's last pair left");
+    end
+    capture_check_held(start_count, end_count);
+    write_ok(IRQ_STATUS, 4);
+    read_expect(IRQ_STATUS, 0, OKAY);
+
+    // a driver of release 1.1 that enables every bit and clears bits 0 and 1
+    write_ok(IRQ_ENABLE, 32'hFFFF_FFFF);
+    read_expect(IRQ_ENABLE, 7, OKAY);
+    write_ok(CAPTURE, 1);
+    wait_irq(rise_ns);
+    write_ok(IRQ_STATUS, 3);
+    aclocks(4);
+    if (!irq)
+      fail("irq fell after a clear of bits 0 and 1 with CAPTURE_DONE set");
+    read_irq_status(data);
+    if (data != 4)
+      fail($sformatf("IRQ_STATUS %h after a clear of bits 0 and 1, want 4", data));
+    write_ok(IRQ_ENABLE, 32'hFFFF_FFFB);
+    aclocks(2);
+    if (irq)
+      fail("irq high with IRQ_ENABLE bit 2 written 0");
+    read_expect(IRQ_ENABLE, 3, OKAY);
+    write_ok(IRQ_STATUS, 4);
+    read_expect(IRQ_STATUS, 0, OKAY);
+    write_ok(IRQ_ENABLE, 7);
+  endtask
+
+  // clk edge that ends cycle k of the synchronized request of an access
+  // with A0 at a0_ns. The request rises at the second aclk edge after A0 and
+  // is high at the core after two synchronizer edges. The core performs a
+  // clear in cycle 2 and a start in cycle 3. A synchronizer that resolves
+  // late would add one edge, which simulation never does.
+  function automatic int command_edge(real a0_ns, int k);
+    real rise_ns;
+    rise_ns = a0_ns + 2.0 * aclk_period_ns;
+    return int'($floor(rise_ns / clk_period_ns + 0.5)) + 2 + k;
+  endfunction
+
+  // a capture takes a pair in the cycle of its output valid and writes it
+  // in the next one. The first pair of a capture is the one whose valid
+  // follows the start's cycle, and the completion's cycle ends two edges
+  // after the valid of the 256th pair. delta is the edge that ends the
+  // restart's cycle minus the one that ends the 256th take: 0 or below
+  // cancels the completion, 1 is a start in the cycle of the 256th write.
+  task automatic restart_trial(int target, output int delta);
+    int gap;
+    int a_first;
+    int a_restart;
+    int first_a;
+    int first_b;
+    int last_a;
+    logic [1:0] response;
+    bit level;
+    real first_ns;
+    real restart_ns;
+    real accept_ns;
+    real shown_ns;
+
+    delta = 99;
+    gap = target & 1;
+    run_x = 1;
+    run_y = 1;
+    clocks(30);
+    write_at_cycle(CAPTURE, 1, cycle + 6, a_first, first_ns, response, level);
+    accept_ns = start_accept_ns;
+    while (cycle < a_first + 100)
+      @(negedge clk);
+    if (gap)
+      stream_gap(1);
+    write_at_cycle(CAPTURE, 1, a_first + 256 + gap + target, a_restart, restart_ns, response, level);
+    if (response != OKAY)
+      fail($sformatf("restart write answered %0d", response));
+    read_expect(IRQ_STATUS, 0, OKAY);
+    read_expect(CAPX + 12'h3FC, 0, SLVERR);
+    wait_capture_flag(shown_ns);
+    stream_stop();
+
+    first_a = output_at(command_edge(first_ns, 3));
+    first_b = output_at(command_edge(restart_ns, 3));
+    if (first_a < 0 || first_b < 0 || first_b + 255 >= out_count) begin
+      fail($sformatf("restart aimed at %0d: no output pair at the edges after the starts", target));
+      return;
+    end
+    last_a = first_a + 255;
+    delta = command_edge(restart_ns, 3) - (out_edge[last_a] + 1);
+    capture_entry_check(0, first_b);
+    capture_entry_check(255, first_b + 255);
+    check_irq_window(accept_ns, first_b + 255, $sformatf("restart %0d edges after the 256th take", delta));
+    if (shown_ns <= clk_edge_ns(out_edge[first_b + 255]))
+      fail($sformatf("IRQ_STATUS read CAPTURE_DONE before the restarted capture's last pair (restart at %0d)", delta));
+    write_ok(IRQ_STATUS, 4);
+  endtask
+
+  // delta is the edge that ends the clear's cycle minus the one that ends
+  // the completion's. The flag must be kept for a clear in the completion's
+  // cycle or before it (delta 0 or below) and cleared for a later one. kept
+  // is the flag after both.
+  task automatic clear_trial(int target, int shift, output int delta, output bit kept);
+    int gap;
+    int a_first;
+    int a_clear;
+    int first_a;
+    int last_a;
+    logic [1:0] response;
+    logic [31:0] after;
+    logic [31:0] final_status;
+    bit level;
+    real first_ns;
+    real clear_ns;
+    real accept_ns;
+    real response_ns;
+    string label;
+
+    delta = 99;
+    kept = 0;
+    gap = (target + shift) & 1;
+    run_x = 1;
+    run_y = 1;
+    clocks(30);
+    write_at_cycle(CAPTURE, 1, cycle + 6, a_first, first_ns, response, level);
+    accept_ns = start_accept_ns;
+    while (cycle < a_first + 100)
+      @(negedge clk);
+    if (gap)
+      stream_gap(1);
+    write_at_cycle(IRQ_STATUS, 4, a_first + 258 + gap + target + shift, a_clear, clear_ns, response, level);
+    response_ns = $realtime;
+    if (response != OKAY)
+      fail($sformatf("CAPTURE_DONE clear answered %0d", response));
+    read_irq_status(after);
+
+    first_a = output_at(command_edge(first_ns, 3));
+    if (first_a < 0) begin
+      fail($sformatf("clear aimed at %0d: no output pair at the edge after the start", target));
+      return;
+    end
+    last_a = first_a + 255;
+    while (out_count <= last_a + 8)
+      @(negedge clk);
+    stream_stop();
+    aclocks(8);
+    read_irq_status(final_status);
+    delta = command_edge(clear_ns, 2) - (out_edge[last_a] + 2);
+    kept = final_status[2];
+    label = $sformatf("clear %0d edges after the completion", delta);
+    capture_entry_check(0, first_a);
+    capture_entry_check(255, last_a);
+    if (kept != (delta <= 0))
+      fail($sformatf("%s: flag kept %b, want %b", label, kept, delta <= 0));
+
+    // the response shows the state after the clear, and nothing changes later
+    if (kept) begin
+      if (final_status != 4 || !irq || !level || after != 4)
+        fail($sformatf("%s, flag kept: irq %b and IRQ_STATUS %h after the response, later irq %b and IRQ_STATUS %h",
+                       label, level, after, irq, final_status));
+      check_irq_window(accept_ns, last_a, label);
+      write_ok(IRQ_STATUS, 4);
+    end
+    else begin
+      if (level || after != 0 || final_status != 0 || irq || irq_rise_after(response_ns) >= 0.0)
+        fail($sformatf("%s, flag cleared: irq %b and IRQ_STATUS %h after the response, later irq %b and IRQ_STATUS %h",
+                       label, level, after, irq, final_status));
+      if (irq_high_between(accept_ns + aclk_period_ns + 1.0, clk_edge_ns(out_edge[last_a])))
+        fail($sformatf("irq high before the capture's last pair (%s)", label));
+    end
+  endtask
+
+  // restarts one edge apart around the 256th take, then clears moved across
+  // the completion's cycle. A clear that misses its edge is aimed again by
+  // the edges that it missed, so that the same-cycle collision is reached
+  // whatever the phase of the two clocks.
+  task automatic capture_collision_sweeps();
+    int delta;
+    bit kept;
+    int restarts [9];
+    int clears [7];
+    int outcome [7];
+    int missed;
+    int shift;
+    int tries;
+
+    for (int target = -4; target <= 4; target++) begin
+      restart_trial(target, delta);
+      if (delta >= -4 && delta <= 4)
+        restarts[delta + 4]++;
+    end
+    missed = 0;
+    for (int k = 0; k < 9; k++)
+      if (restarts[k] == 0)
+        missed++;
+    if (missed > 0)
+      fail($sformatf("%0d of the edges -4 to 4 around the 256th take were not hit by a restart", missed));
+
+    for (int k = 0; k < 7; k++)
+      outcome[k] = -1;
+    shift = 0;
+    for (int target = -3; target <= 3; target++) begin
+      tries = 0;
+      do begin
+        clear_trial(target, shift, delta, kept);
+        if (delta >= -3 && delta <= 3) begin
+          clears[delta + 3]++;
+          outcome[delta + 3] = kept;
+        end
+        if (delta != target && delta != 99)
+          shift += target - delta;
+        tries++;
+      end while (delta != target && tries < 4);
+    end
+    if (clears[3] == 0)
+      fail("no clear reached the completion's cycle");
+    if (clears[4] == 0)
+      fail("no clear reached the cycle after the completion");
+
+    note($sformatf("restarts at edges -4 to 4 of the 256th take: %p", restarts));
+    note($sformatf("clears at edges -3 to 3 of the completion, flag kept: %p", outcome));
+    note($sformatf("irq rose %0.1f to %0.1f ns after the output of a capture's last pair, %0d outputs recorded",
+                   irq_latency_min, irq_latency_max, out_count));
+    note($sformatf("%0d IRQ_STATUS reads showed CAPTURE_DONE, %0d reads checked after them", done_reads,
+                   reads_after_done));
+  endtask
+
+  // rst_n alone: a set flag is cleared, and a capture cut short never sets it
+  task automatic capture_core_reset_case();
+    logic [31:0] data;
+    logic [31:0] word;
+    logic [1:0] response;
+    int first;
+    int start_count;
+    int end_count;
+    real reset_ns;
+    real rise_ns;
+
+    irq_is_capture_done = 1;
+    tags_on(2, 64, 0, 62);
+    tag_gaps_allowed = 2;
+    tag_gap_marker = 0;
+    stream_start(60000);
+    clocks(300);
+    write_ok(IRQ_ENABLE, 7);
+
+    write_ok(CAPTURE, 1);
+    wait_irq(rise_ns);
+    read_irq_status(data);
+    if (data != 4)
+      fail($sformatf("IRQ_STATUS %h after a capture, want 4", data));
+    @(negedge clk);
+    rst_n = 0;
+    aclocks(4);
+    if (irq)
+      fail("irq high with the core in reset");
+    read_expect(IRQ_STATUS, 0, OKAY);
+    write_expect(IRQ_STATUS, 4, 4'hF, SLVERR);
+    write_expect(CAPTURE, 1, 4'hF, SLVERR);
+    read_ok(STATUS, data);
+    if (data[1])
+      fail($sformatf("STATUS %h after a capture start refused in core reset", data));
+    release_core();
+    wait_ready();
+    read_expect(IRQ_STATUS, 0, OKAY);
+
+    // rst_n in mid-capture
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    clocks(60);
+    read_expect(STATUS, 3, OKAY);
+    @(negedge clk);
+    rst_n = 0;
+    reset_ns = $realtime;
+    aclocks(4);
+    read_ok(STATUS, data);
+    if (data[1])
+      fail($sformatf("STATUS %h with the core in reset in mid-capture, want CAPTURE_BUSY 0", data));
+    read_expect(CAPTURE, 0, OKAY);
+    read_expect(IRQ_STATUS, 0, OKAY);
+
+    // a capture read presented in the first aclk cycle after rst_n rises
+    // returns what the cut capture wrote
+    release_core();
+    @(negedge aclk);
+    read_here(CAPX, word, response);
+    if (response != OKAY)
+      fail($sformatf("CAPX read presented in the first cycle after rst_n rose answered %0d", response));
+    capture_first(start_count, end_count, first);
+    if (first >= 0 && word != {3'(tag_order_x), out_x_word[first][38], out_x_word[first][27:0]})
+      fail($sformatf("CAPX entry 0 %h after the core reset, want %h from the cut capture", word,
+                     {3'(tag_order_x), out_x_word[first][38], out_x_word[first][27:0]}));
+    wait_ready();
+    clocks(600);
+    read_expect(IRQ_STATUS, 0, OKAY);
+    read_expect(STATUS, 1, OKAY);
+    read_expect(CAPTURE, 0, OKAY);
+    if (irq_high_between(reset_ns, $realtime))
+      fail("irq rose after a capture cut short by rst_n");
+
+    // the next capture sets the flag again
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    wait_irq(rise_ns);
+    read_irq_status(data);
+    if (data != 4)
+      fail($sformatf("IRQ_STATUS %h after the capture that followed the core reset, want 4", data));
+    capture_check_held(start_count, end_count);
+    write_ok(IRQ_STATUS, 4);
+    read_expect(IRQ_STATUS, 0, OKAY);
+    write_ok(IRQ_ENABLE, 3);
+    stream_stop();
+    drain();
+    if (tag_gaps != 2)
+      fail($sformatf("%0d breaks in the output sequence, want the two of the core resets", tag_gaps));
+  endtask
+
+  // aresetn alone in mid-capture and after a completion
+  task automatic capture_bus_reset_case();
+    logic [31:0] data;
+    logic [1:0] response;
+    int start_count;
+    int end_count;
+    int first;
+    real release_ns;
+    real answer_ns;
+    real shown_ns;
+
+    irq_is_capture_done = 1;
+    write_ok(IRQ_ENABLE, 7);
+    start_count = out_count;
+    write_ok(CAPTURE, 1);
+    end_count = out_count;
+    aclocks(10);
+    @(negedge aclk);
+    aresetn = 0;
+    aclocks(3);
+
+    // a capture read presented in the first cycle after aresetn rises
+    aresetn = 1;
+    release_ns = $realtime;
+    read_here(CAPX + 12'h20, data, response);
+    answer_ns = $realtime;
+    if (response != SLVERR || data != 0)
+      fail($sformatf("CAPX read presented in the first cycle after the bus reset, capture running: %h response %0d",
+                     data, response));
+    read_ok(STATUS, data);
+    if (!data[1])
+      fail($sformatf("STATUS %h after the bus reset while the core captures", data));
+    read_expect(IRQ_ENABLE, 3, OKAY);
+    read_expect(IRQ_STATUS, 0, OKAY);
+    wait_capture_flag(shown_ns);
+    aclocks(4);
+    if (irq || irq_high_between(release_ns, $realtime))
+      fail("irq rose with IRQ_ENABLE at its reset value after the bus reset");
+    capture_first(start_count, end_count, first);
+    if (first >= 0 && answer_ns >= clk_edge_ns(out_edge[first + 255]))
+      fail("the capture ended before the read after the bus reset was answered, so it tested nothing");
+    write_ok(IRQ_ENABLE, 7);
+    aclocks(2);
+    if (!irq)
+      fail("irq low after enabling CAPTURE_DONE of the capture that ended after the bus reset");
+    capture_check_held(start_count, end_count);
+
+    // the flag stays in the core across a bus reset
+    @(negedge aclk);
+    aresetn = 0;
+    aclocks(3);
+    aresetn = 1;
+    read_here(IRQ_STATUS, data, response);
+    if (response != OKAY || data != 4)
+      fail($sformatf("IRQ_STATUS %h response %0d, presented in the first cycle after a bus reset, want 4", data,
+                     response));
+    read_ok(STATUS, data);
+    read_expect(IRQ_ENABLE, 3, OKAY);
+    if (irq)
+      fail("irq high after a bus reset, IRQ_ENABLE at its reset value");
+    write_ok(IRQ_ENABLE, 7);
+    aclocks(2);
+    if (!irq)
+      fail("irq low after enabling CAPTURE_DONE kept across a bus reset");
+    write_ok(IRQ_STATUS, 4);
+    if (irq)
+      fail("irq high after the write response of the CAPTURE_DONE clear");
+    read_expect(IRQ_STATUS, 0, OKAY);
+    write_ok(IRQ_ENABLE, 3);
   endtask
 
   task automatic test_axi_errors();
@@ -2091,8 +2954,9 @@
     read_expect(ID, 32'h58504943, OKAY);
     read_ok(VERSION, data);
     taps = int'(data[3:0]);
-    if (data[31:16] != 1 || data[15:4] != 0 || taps < 1 || taps > 3)
+    if (data[31:16] != 1 || data[15:12] != 0 || data[11:8] != 1 || data[7:4] != 0 || taps < 1 || taps > 3)
       fail($sformatf("VERSION %h", data));
+    read_expect(VERSION, 32'h0001_0101, OKAY);
     read_expect(ID + 12'h3, 32'h58504943, OKAY);
     read_expect(CTRL, 32'hFF, OKAY);
     read_expect(MU, 32'h0A0A, OKAY);
@@ -2143,7 +3007,15 @@
     write_ok(CTRL, 32'hFFFF_FF00);
     read_expect(CTRL, 0, OKAY);
     write_ok(IRQ_ENABLE, 32'hFFFF_FFFE);
-    read_expect(IRQ_ENABLE, 2, OKAY);
+    read_expect(IRQ_ENABLE, 6, OKAY);
+    write_ok(IRQ_ENABLE, 4);
+    read_expect(IRQ_ENABLE, 4, OKAY);
+    write_expect(IRQ_ENABLE, 3, 4'h0, OKAY);
+    read_expect(IRQ_ENABLE, 4, OKAY);
+    aclocks(2);
+    if (irq)
+      fail("irq high with CAPTURE_DONE enabled before any capture");
+    read_expect(IRQ_STATUS, 0, OKAY);
     write_ok(DESKEW_Y, 32'hFFFF_FF17);
     read_expect(DESKEW_Y, 32'h17, OKAY);
     write_expect(DESKEW_X, 32'h0000_3300, 4'h1, OKAY);
@@ -2280,6 +3152,7 @@
     write_expect(coef_address(0, 0, 0), 5, 4'hF, SLVERR);
     read_expect(FRAME_OFFSET, 0, SLVERR);
     write_expect(IRQ_STATUS, 1, 4'hF, SLVERR);
+    write_expect(IRQ_STATUS, 4, 4'hF, SLVERR);
     write_expect(CTRL, 32'h7F, 4'hF, OKAY);
     read_expect(CTRL, 32'h7F, OKAY);
     read_expect(ID, 32'h58504943, OKAY);
