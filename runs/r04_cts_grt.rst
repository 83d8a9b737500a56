r04: clock tree and global route of the replicated design
=========================================================

Commit 0dd98a9 (replicated pair, previous-sample and loop row registers; SRAM clock lead; route setup) was taken through the clock tree and global routing with the committed flow, 8 threads, OR_SEED 1. Timing is at the slow corner in func (``scan_en`` and ``test_mode`` held at 0). The run's databases and logs were lost when the machine was restarted; the figures below are those read from its reports during the run, and no excerpt can be added.

.. image:: r04_place.png
   :width: 600

The picture is the placed database: deskew pair south-west, capture pair north-east, Metal5 straps over the SRAMs.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis, without buffers
     - 49,113 (609,954 um2 of cells, 385,067 um2 of SRAM)
   * - Outline from the synthesis at 56%
     - die 1650.24 x 1179.36 um, core 1589.76 x 1118.88 um, margin 30.24 um
   * - Placement: WNS, TNS
     - -0.432 ns, -29.9 ns; loop -0.363 ns
   * - Clock tree: setup WNS, TNS; hold
     - -0.498 ns, -4.985 ns; +0.080 ns (both corners loaded)
   * - Loop slack after the tree
     - -0.017 ns
   * - clk tree
     - mean insertion 2.547 ns at slow, spread of register arrivals 0.551 ns
   * - aclk tree
     - spread 0.044 ns
   * - SRAM clock lead
     - 0.60 to 0.64 ns ahead of the mean register arrival at slow, about 0.25 ns at fast
   * - Clock buffers; placed cells; area; utilization
     - 1,127; 57,775; 782,658 um2; 65%
   * - Global route
     - overflow 0

What it decided:

- The loop's placement slack (-0.363 ns) came from a buffer on the decision registers: the scan input made nine loads on some of them. The next commit (d53bdbb) splits each decision into six copies of at most seven loads.
- Timing repair after global routing ran more than 3,000 iterations at -0.794 ns (``u_ffe/term[165]``) without progress and was stopped. It is now skipped (``SKIP_INCREMENTAL_REPAIR = 1``); the remaining setup is repaired on the routed and extracted database.
- Not run: detailed routing, hold at each corner alone, shift mode, sign-off.
