module scan_tb;
  localparam int CHAINS = 8;

  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  logic released = 0;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // both clocks at the shift period of 40 ns, aclk offset by 10 ns
  always #20 clk = ~clk;
  initial #10 forever #20 aclk = ~aclk;

  xpic dut (
    .clk(clk), .rst_n(rst_n),
    .in_x_valid(1'b0), .in_x_frame(1'b0), .in_x_i(12'd0), .in_x_q(12'd0),
    .in_y_valid(1'b0), .in_y_frame(1'b0), .in_y_i(12'd0), .in_y_q(12'd0),
    .out_x_valid(), .out_x_frame(), .out_x_dec(), .out_x_soft_i(), .out_x_soft_q(),
    .out_y_valid(), .out_y_frame(), .out_y_dec(), .out_y_soft_i(), .out_y_soft_q(),
    .aclk(aclk), .aresetn(aresetn),
    .s_axi_awaddr(12'd0), .s_axi_awprot(3'd0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b1),
    .s_axi_araddr(12'd0), .s_axi_arprot(3'd0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b1),
    .irq(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // reset with the clocks running, then release
  int bound;
  initial begin
    if (!$value$plusargs("bound=%d", bound))
      $fatal(1, "scan: +bound missing");
    repeat (8) @(negedge aclk);
    rst_n = 1;
    aresetn = 1;
    repeat (8) @(negedge aclk);
    released = 1;
  end

  int passed = 0;
  int failed = 0;
  int finished = 0;

  // zeros, a one as marker, prbs bits, then zeros until every bit came out
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire shift_clock = (c == CHAINS - 1) ? aclk : clk;
    logic data = 0;
    assign scan_in[c] = data;

    initial begin
      bit sent[$];
      bit seen;
      bit [15:0] prbs = 16'hace1 ^ 16'(c * 977);
      int length = -1;
      int expected = 0;
      int wrong = 0;
      int checked = 0;

      void'($value$plusargs($sformatf("expect%0d=%%d", c), expected));
      wait (released);
      for (int t = 0; t < 3 * bound + 2; t++) begin
        @(negedge shift_clock);
        seen = scan_out[c];

        // bit sent at cycle t leaves at cycle t + length
        if (t > bound && length < 0 && seen)
          length = t - bound;
        if (length >= 0 && t - length >= bound && t - length <= 2 * bound) begin
          checked++;
          if (seen !== sent[t - length]) begin
            if (wrong < 5)
              $display("chain %0d: cycle %0d got %b, sent %b at cycle %0d", c, t, seen, sent[t - length], t - length);
            wrong++;
          end
        end

        if (t == bound)
          data = 1;
        else if (t > bound && t <= 2 * bound) begin
          data = prbs[0];
          prbs = {prbs[0] ^ prbs[2] ^ prbs[3] ^ prbs[5], prbs[15:1]};
        end else
          data = 0;
        sent.push_back(data);
      end

      if (length < 0)
        $display("chain %0d: FAIL, marker not seen within %0d cycles", c, 2 * bound + 1);
      else if (expected > 0 && length != expected)
        $display("chain %0d: FAIL, length %0d, flow report says %0d", c, length, expected);
      else if (wrong > 0 || checked != bound + 1)
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong", c, length, wrong, checked);
      else
        $display("chain %0d: pass, length %0d%s, %0d bits checked", c, length,
                 expected > 0 ? " as in the flow report" : "", checked);
      if (length < 0 || (expected > 0 && length != expected) || wrong > 0 || checked != bound + 1)
        failed++;
      else
        passed++;
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end
endmodule
