r01: first placement of the FB_TAPS = 2 netlist
================================================

The first full synthesis (FB_TAPS = 2) was taken through detailed placement at 7.14 ns with scan flops, clock gates, 5% derates and 0.21 ns of setup uncertainty. Timing is at the slow corner with placement parasitics and ideal clocks, from ``report_place.tcl``. The run used 8 threads and OR_SEED 1.

.. image:: r01_place.png
   :width: 600

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells without buffers (synthesis)
     - 59,708 (2,931 flip-flops, 56 clock gates)
   * - Cell area without buffers
     - 681,632 um2, plus 385,067 um2 of SRAM
   * - Outline at 56%
     - die 1705.92 x 1220.94 um, core 1645.44 x 1160.46 um
   * - Utilization after placement
     - 70%
   * - WNS, TNS (slow, setup)
     - -3.69 ns, -1647 ns
   * - Loop slack, decision registers to themselves
     - -0.262 ns
   * - Loop bounding box
     - (1297.9, 457.4) to (1674.7, 827.8) um, centre near the east edge

Report lines
------------

::

   worst slack max -3.688
   tns max -1647.221
   -3.688  u_dfe_loop/decision_x_order[2]  ->  u_dfe_loop/g_component[2].level_1[22]
   -3.288  u_lms/g_filter[3].g_tap[0]...value[16]  ->  u_ffe/filtered[46]
   -1.510  scan_en  ->  u_lms/...u_gate/u_cell/SCE
   clk period_min = 10.83 fmax = 92.35

Diagnosis
---------

The worst path runs from the QAM order of the newest decision through the level of that decision into the second feedback tap's products and the 24-bit partial sum, about 46 cells deep. The second group runs from an accumulator through a feedforward product and the four-product sum of one filter in the same cycle. The scan enable misses because the flow's SDC leaves it free at the functional period, with a fanout of several thousand pins behind unsized buffers. The loop itself was 0.26 ns short, and its cells were placed near the east edge rather than at the die centre.

The netlist was about twice the planned size. A flat Yosys count of the same RTL gave 49,391 cells at FB_TAPS = 2 and 41,557 at FB_TAPS = 1, with xpic_ffe (21,577), xpic_lms (12,644), xpic_fb_tail (8,058) and xpic_dfe_loop (4,998) the largest units at FB_TAPS = 2.

Fix that followed
-----------------

FB_TAPS was set to 1, which comes nearest the planned cell count and removes the second-tap path. The products were written at their operand widths, the feedforward and LMS paths were restructured, and high-fanout controls were replicated (run r02). Not checked in this run: clock tree, routing, hold, and the shift mode.
