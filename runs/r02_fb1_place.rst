r02: placement at FB_TAPS = 1
=============================

Commit 0d011aa (FB_TAPS = 1, leaner LMS and tail) was taken through detailed placement with the committed flow, 4 threads, OR_SEED 1. Timing is at the slow corner with placement parasitics and ideal clocks.

.. image:: r02_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Item
     - r01 (FB_TAPS = 2)
     - r02 (FB_TAPS = 1)
   * - Cells without buffers
     - 59,708
     - 49,529
   * - Cell area without buffers (um2)
     - 681,632
     - 591,670
   * - Die at 56% (um)
     - 1705.92 x 1220.94
     - 1635.36 x 1171.80
   * - Utilization after placement
     - 70%
     - 66%
   * - WNS, TNS (ns)
     - -3.69, -1647
     - -3.32, -2290
   * - Loop slack (ns)
     - -0.262
     - -0.178

Report lines::

   worst slack max -3.317
   -3.317  u_lms/g_filter[0].g_tap[0].g_present.g_part[1].value[13]  ->  u_ffe/filtered[162]
   -2.912  u_deskew/pair_y_q[3]  ->  u_ffe/filtered[117]
   -2.284  scan_en  ->  u_lms/g_set[7].g_term[0].step[3]/SCE
   loop: 150 decision registers, worst slack -0.178 ns at the slow corner
   loop: 4567 cells, 48767 um2, bounding box (1083.4 438.5) to (1605.1 759.8) um, centre (1344 599), die centre (818 586)
   check_floorplan: 0 failures

The second-tap path of r01 is gone. The worst group is now the feedforward stage, which multiplied and summed four products of a filter in one cycle, fed by the accumulators and by the deskew pair register (55 loads). The scan enable still misses at the functional period, because the flow's SDC leaves it free. The loop cells sit east of the die centre.

The next commit (4841f23) splits the feedforward stage after two products, registers the order decode and the LMS controls in the loop unit, and rebuilds the slicer's high bits; it is placed in r03. Not checked here: clock tree, routing, hold, shift mode.
