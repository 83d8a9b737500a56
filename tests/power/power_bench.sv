// the locked testbench with its signals dumped; read_vcd takes the nets and
// cell pins under bench.dut
module power_bench;
  xpic_tb bench ();

  string activity = "activity.vcd";

  initial begin
    void'($value$plusargs("activity=%s", activity));
    $dumpfile(activity);
    $dumpvars(1, bench.dut);
  end
endmodule
