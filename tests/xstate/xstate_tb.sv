`timescale 1ns/1ps

module xstate_tb;
  localparam int OUTPUTS = 11;
  localparam int TIMEOUT = 400;
  localparam int RUN_CYCLES = 900;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;

  logic in_x_valid = 0;
  logic in_x_frame = 0;
  logic [11:0] in_x_i = 0;
  logic [11:0] in_x_q = 0;
  logic in_y_valid = 0;
  logic in_y_frame = 0;
  logic [11:0] in_y_i = 0;
  logic [11:0] in_y_q = 0;
  wire out_x_valid;
  wire out_x_frame;
  wire [9:0] out_x_dec;
  wire [13:0] out_x_soft_i;
  wire [13:0] out_x_soft_q;
  wire out_y_valid;
  wire out_y_frame;
  wire [9:0] out_y_dec;
  wire [13:0] out_y_soft_i;
  wire [13:0] out_y_soft_q;

  logic [11:0] s_axi_awaddr = 0;
  logic [2:0] s_axi_awprot = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [11:0] s_axi_araddr = 0;
  logic [2:0] s_axi_arprot = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire irq;

  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  always #3.57 clk = ~clk;
  initial #1 forever #7.14 aclk = ~aclk;

  xpic dut (.*);

  // sampling
  string names [OUTPUTS] = '{"out_x_valid", "out_y_valid", "out_x_frame", "out_y_frame", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  bit clk_armed = 0;
  bit aclk_armed = 0;

  task automatic sample(int index, logic [7:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        $display("%0t ps: %s is unknown", $time, names[index]);
      unknown[index]++;
    end
  endtask

  always @(clk)
    if (clk_armed) begin
      sample(0, out_x_valid);
      sample(1, out_y_valid);
      sample(2, out_x_frame);
      sample(3, out_y_frame);
      sample(10, scan_out);
    end

  always @(aclk)
    if (aclk_armed) begin
      sample(4, s_axi_awready);
      sample(5, s_axi_wready);
      sample(6, s_axi_bvalid);
      sample(7, s_axi_arready);
      sample(8, s_axi_rvalid);
      sample(9, irq);
    end

  // the synchronizers release at the second rising edge, so sampling starts after the third
  initial begin
    wait (rst_n && aresetn);
    repeat (3) @(posedge clk);
    clk_armed = 1;
  end

  initial begin
    wait (rst_n && aresetn);
    repeat (3) @(posedge aclk);
    aclk_armed = 1;
  end

  int pairs_out = 0;
  always @(posedge clk)
    if (out_x_valid === 1'b1)
      pairs_out++;

  // symbols
  initial begin
    wait (rst_n);
    repeat (300) @(negedge clk);
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      in_x_valid = 1;
      in_y_valid = 1;
      in_x_frame = n % 50 == 0;
      in_y_frame = n % 50 == 0;
      {in_x_i, in_x_q, in_y_i, in_y_q} = {$urandom, $urandom};
    end
    @(negedge clk);
    {in_x_valid, in_y_valid, in_x_frame, in_y_frame} = 0;
  end

  // bus master, one access at a time
  int timeouts = 0;

  task automatic write(logic [11:0] address, logic [31:0] data);
    bit address_taken = 0;
    bit data_taken = 0;
    bit answered = 0;

    @(negedge aclk);
    {s_axi_awaddr, s_axi_wdata, s_axi_wstrb} = {address, data, 4'hf};
    {s_axi_awvalid, s_axi_wvalid} = 2'b11;
    for (int cycle = 0; cycle < TIMEOUT && !answered; cycle++) begin
      @(posedge aclk);
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      answered = s_axi_bvalid === 1'b1;
      @(negedge aclk);
      s_axi_awvalid = !address_taken;
      s_axi_wvalid = !data_taken;
    end
    {s_axi_awvalid, s_axi_wvalid} = 0;
    if (!answered) begin
      $display("%0t ps: write to 0x%03h not answered", $time, address);
      timeouts++;
    end
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    bit taken = 0;
    bit answered = 0;

    @(negedge aclk);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    data = 'x;
    for (int cycle = 0; cycle < TIMEOUT && !answered; cycle++) begin
      @(posedge aclk);
      taken |= s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        answered = 1;
        data = s_axi_rdata;
      end
      @(negedge aclk);
      s_axi_arvalid = !taken;
    end
    s_axi_arvalid = 0;
    if (!answered) begin
      $display("%0t ps: read of 0x%03h not answered", $time, address);
      timeouts++;
    end
  endtask

  int passed = 0;
  int failed = 0;

  task automatic judge(string name, bit good, string detail);
    $display("%-14s %s, %s", name, good ? "pass" : "FAIL", detail);
    if (good)
      passed++;
    else
      failed++;
  endtask

  // resets, accesses, verdict
  logic [31:0] id;
  logic [31:0] data;

  initial begin
    repeat (16) @(negedge aclk);
    rst_n = 1;
    aresetn = 1;

    read(12'h000, id);
    write(12'h008, 32'h0);
    write(12'h010, 32'h101);
    write(12'h028, 32'h3);
    for (int poll = 0; poll < 40; poll++) begin
      read(12'h020, data);
      if (data[0] === 1'b1)
        break;
    end
    read(12'h100, data);
    read(12'h004, data);
    read(12'h0fc, data);
    write(12'h100, 32'h1234);
    read(12'h02c, data);
    read(12'h024, data);
    write(12'h024, 32'h3);
    read(12'h400, data);

    wait (clk_armed);
    repeat (RUN_CYCLES) @(posedge clk);

    for (int index = 0; index < OUTPUTS; index++)
      judge(names[index], samples[index] > 0 && unknown[index] == 0,
            $sformatf("%0d of %0d samples unknown", unknown[index], samples[index]));
    judge("bus", timeouts == 0 && id === 32'h58504943,
          $sformatf("%0d accesses unanswered, ID read 0x%08h", timeouts, id));
    judge("symbols", pairs_out > 0, $sformatf("%0d output pairs", pairs_out));
    $display("rule: rst_n and aresetn rise together at a falling aclk edge; each output is sampled at both edges");
    $display("of its own clock (clk for out_* and scan_out, aclk for s_axi_* and irq) from the falling edge after");
    $display("the third rising edge of that clock following the release, for %0d clk cycles", RUN_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end
endmodule
