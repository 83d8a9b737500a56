// the kit's model of this cell drives its latch through specify-block
// delays, which Verilator and Yosys ignore, so the mutant runs and the
// proofs use this one
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
