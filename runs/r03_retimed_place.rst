r03: placement of the retimed data path
=======================================

Commit 4841f23 (feedforward split after two products, registered order decode and LMS controls, new slicer high bits) was taken through detailed placement with the committed flow, 4 threads, OR_SEED 1. Timing is at the slow corner with placement parasitics and ideal clocks.

.. image:: r03_place.png
   :width: 600

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, so its report is led by the scan enable (-2.264 ns to SCE pins). The functional figures below come from the same database and SDC with ``scan_en`` and ``test_mode`` held at 0, as the ``func`` mode does.

.. list-table::
   :header-rows: 1

   * - Item
     - r02
     - r03
   * - Cells without buffers (synthesis)
     - 49,529
     - 48,876
   * - Placed cells (no fill or tap), buffers among them
     - not counted
     - 56,124, 6,210 buffers
   * - Cell area after placement (um2)
     - not counted
     - 705,205
   * - WNS, TNS in func (ns)
     - -3.32, -2290 (flow SDC)
     - -0.543, -54.8
   * - Loop slack (ns)
     - -0.178
     - -0.175

Worst groups in func::

   -0.543  u_dfe_loop/value[*]      -> u_dfe_loop/g_component[*].select[1]
   -0.526  u_deskew/pair_y_q[*]     -> u_ffe/term[*]
   -0.353  u_lms/...value[14]       -> u_ffe/term[*]
   -0.267  u_dfe_loop/value[*]      -> u_dfe_loop/decision_x_q[*]
   -0.230  u_ffe/previous_y_q[*]    -> u_ffe/term[*]
   loop: 150 decision registers, worst slack -0.175 ns at the slow corner
   loop: 4530 cells, 48056 um2, bounding box (1295.5 223.0) to (1609.0 646.4) um, centre (1452 435), die centre (820 586)

Both leading groups lose most of their time in fanout before the logic starts: the deskew pair register (clock to output 0.60 ns) drives a four-level buffer tree of about 1.1 ns ahead of the multipliers, and the registered loop rows drive two buffers (0.74 ns) ahead of the carry-save tree. The fix is register replication in the RTL. The loop cells still sit south-east of the die centre. Not checked: clock tree, routing, hold, shift mode.
