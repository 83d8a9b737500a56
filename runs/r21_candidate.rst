r21: first candidate of release 2.0
===================================

Run r21 built the first candidate of release 2.0 from RTL at 8 threads with the flow of commit 7419fa3: release 1.2's pins from the pin table (``flow/pins.txt``), the clock leaves sized as in run r20 but for the buffers in front of clock gates, the ``scan_en`` port buffer from the chain stitching, and the routed lift of early registers (``eco_lift.tcl``). Its build folder was lost with the machine before its sign-off ended, so the sign-off under the release bars, the flow's power report and the pictures of this run have no result. What stands is what was read from its final database before that.

What it gave
------------

- Own clock report on the final database: FAIL ``clock_insertion_delay``, 1.853 ns at slow against the specification's 1.8 ns; register skew 0.265 ns and decision register skew 0.031 ns passed.
- Own loop report: +0.302 ns.
- Flow's own timing after the routed ECO: setup +0.036 ns at slow, hold +0.056 ns at fast.
- The routed lift added no buffer: no register arrived more than 0.27 ns before the latest.
- The latest registers were those of ``u_dfe_loop`` behind the gate clone ``u_dfe_loop/u_symbol_gate/u_cell_clone_13``, eight cells below the ``clk`` pin.
- A trial on a copy of its routed database (``5_3_fillcell``) that gave 32 leaf buffers of the latest registers back their sizes of before the leaf sizing (``sg13g2_buf_8`` or ``_16``) brought the insertion to 1.818 ns only.
- Its LEF, written by the hand-off's LEF step, was compared with the LEF that the same step wrote from the placed database of commit 65846ab (release 1.2), whose pins release 2.0 keeps. They were equal in the pins, their layers and shapes, and the outline, and differed in 87 ``ANTENNA`` lines, which give the antenna areas of the pins and follow the cells and wires inside.

The tree of r21, built again
----------------------------

The same commit was built again on a new machine at 8 threads through the tree stage (variant ``base``). Its own clock report at the tree stage, with propagated clocks and placement parasitics: insertion 1.893 ns, register skew 0.299 ns, decision register skew 0.036 ns. 721 of the 3,469 ``clk`` registers arrived after 1.80 ns. The clock path of the latest register, from the pin (arrival at slow of each cell's output):

::

   clk pin, 886 um of wire driven by the chip's driver alone
   clkbuf_0_clk            sg13g2_buf_16   0.575 ns
   clkbuf_1_1_0_clk        sg13g2_buf_16   0.727 ns
   clkbuf_3_6_0_clk        sg13g2_buf_16   0.993 ns
   delaybuf_7_clk          sg13g2_buf_16   1.180 ns   balancing buffer of the tree builder, 8 loads
   clkbuf_leaf_17_clk      sg13g2_buf_16   1.354 ns
   u_dfe_loop/u_symbol_gate/u_cell_clone_13   sg13g2_slgcp_1   1.568 ns
   clkbuf_0_u_dfe_loop/symbol_clk_clone_13    sg13g2_buf_16    1.724 ns
   clkbuf_2_1__f_u_dfe_loop/symbol_clk_clone_13   sg13g2_buf_4   1.891 ns

Three causes follow from it:

- The tree builder puts its root buffer at the centre of the sinks, and the pin of releases 1.1 and 1.2 lies on the left edge of the die, so the chip's driver drives 886 um of wire.
- The tree trim moves the latest register's gate clone ahead of the buffer that drives it only where the net ahead of that buffer has a free load. Here that net, the output of the balancing buffer ``delaybuf_7_clk``, had 8, so the trim stopped after 4 gate moves with the latest register at 1.893 ns.
- The leaf sizing gave the latest leaves ``sg13g2_buf_4``, 0.17 to 0.19 ns a stage.

Run r22 takes each of them up.
