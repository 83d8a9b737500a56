// every aclk period holds a rising clk edge, as at 140 and 70 MHz. Without
// this rule a stopped clk lets the bus guard end before the core has
// performed a command that it sampled before a bus reset.
module clock_rule (
  input clk,
  input aclk
);

  (* gclk *) wire step;

  reg clk_last = 1'b0;
  reg aclk_last = 1'b0;
  reg aclk_seen = 1'b0;
  reg clk_risen = 1'b0;

  wire clk_rise = clk & ~clk_last;
  wire aclk_rise = aclk & ~aclk_last;

  always @(posedge step) begin
    clk_last <= clk;
    aclk_last <= aclk;
    if (aclk_rise) begin
      aclk_seen <= 1'b1;
      clk_risen <= 1'b0;
    end else if (clk_rise) begin
      clk_risen <= 1'b1;
    end
  end

  always @* begin
    if (aclk_rise && aclk_seen)
      assume (clk_risen || clk_rise);
  end

endmodule
