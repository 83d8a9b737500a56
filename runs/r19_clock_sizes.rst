r19: clock tree buffers at the tree stage
=========================================

Run r18 drew 19.30 mW of its 63.23 mW in the 1,035 ``sg13g2_buf_16`` of the clock trees, because the tree builder took that cell for every buffer it added (``CTS-0051 Sink buffer is sg13g2_buf_16``). Run r19 tried smaller tree buffers at the tree stage, each trial from r18's placed database (``make -f flow/Makefile seed VARIANT=... FROM=base UPTO=place``, then ``make -f flow/Makefile cts``) at 3 threads, with the tree stage's own scripts (gate clones, loop branch, SRAM taps, trim and post-tree repair) unchanged. Each was judged with propagated clocks and placement parasitics by the own clock and loop reports against the 1.8 ns insertion, 0.3 ns register skew and 0.05 ns decision register skew, and for power first by ``report_power`` with default activity at slow (the clock group only) and then by the flow's power report on the workload.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - clk insertion / skew / decision skew (ns)
     - Setup / loop slack (ns)
     - Clock group, default activity (mW)
     - Verdict
   * - r18, every buffer ``buf_16``
     - 1.922 / 0.285 / 0.039
     - +0.004 / +0.143
     - 14.1
     - reference; 1.724 / 0.281 / 0.044 on its final database
   * - Tree builder with ``-buf_list {buf_4 buf_8} -root_buf buf_16``
     - 1.959 / 0.219 / 0.037
     - +0.002 / +0.093
     - 12.6
     - 837 of the tree builder's buffers were still ``buf_16``
   * - ``-buf_list {buf_4} -root_buf buf_8``
     - 2.273 / 0.274 / 0.039
     - -0.018 / +0.167
     - 9.2
     - insertion 0.35 ns over r18's, which the final database would not bring below 1.8 ns
   * - ``-buf_list {buf_2 buf_4} -root_buf buf_4``
     - 2.596 / 0.405 / 0.039
     - -0.004 / +0.121
     - 8.3
     - insertion and skew missed
   * - Stock tree, then every tree buffer sized from the leaves up to 0.10 ns of slew at slow, ``buf_2`` to ``buf_16``
     - 3.197 / 0.913 / 0.037
     - -0.035 / +0.023
     - not run
     - smaller buffers above raised the slew into the leaves afterwards: 400 ps at a leaf, 1,568 register pins on the trim's lift buffers
   * - Stock tree, then the two lowest levels sized, ``buf_4`` to ``buf_16``
     - skew 0.461 after the trim
     - stopped
     - not run
     - all 201 buffers above the leaves became ``buf_4``, the gated branches arrived up to 0.18 ns later, and the trim added 360 lift buffers
   * - Stock tree, then the leaves alone sized, ``buf_4`` to ``buf_16`` (``clock_sizes.tcl``)
     - 1.884 / 0.246 / 0.039
     - -0.026 / +0.024
     - 8.65
     - taken: 740 leaves ``buf_4``, 44 ``buf_8``, 2 ``buf_16``

The leaf sizing keeps every level above the leaves as built, so the slew into each leaf is the tree builder's, and each leaf buffer takes the smallest of ``sg13g2_buf_4``, ``_8`` and ``_16`` whose output slew at slow is within 0.10 ns. A leaf drives up to 8 register clock pins. The insertion delay fell by 0.04 ns, and the levels above now drive 3.7 fF per leaf instead of 17 fF. The trim needed 6 lift buffers after 16 gate moves (r18: 39 after 3). The worst register clock pin slew at slow is 100.5 ps, against 77.8 ps, and the clock pin limit of the sign-off is 150 ps at typical.

The flow's power report on the workload, tree stage:

.. list-table::
   :header-rows: 1

   * - mW
     - r18, tree stage
     - Leaves sized, tree stage
   * - Clock group, whole run
     - 21.13
     - 12.42
   * - Sequential / combinational / macro, whole run
     - 20.69 / 13.89 / 7.66
     - 20.60 / 13.92 / 7.66
   * - Whole run
     - 63.37
     - 54.61
   * - Traffic / idle
     - 95.48 / 9.95
     - 83.32 / 7.89

The lever saves 8.77 mW at the tree stage, all of it in the clock group. The loop slack at the tree stage fell from +0.143 to +0.024 ns. Its worst path now runs between two decision registers of one branch with 0.034 ns between their clock arrivals after the reconvergence credit, as before, and the difference lies in the data path after the post-tree repair, which was not traced further. r18's loop slack rose by 0.19 ns from the tree stage to the final database, and the routed trial (run r20) judges it.

The leaf sizing gave the same tree stage database byte for byte at 3 and at 6 threads.
