r20: routed trial of the clock lever
====================================

Run r20 is the routed trial of the leaf sizing that run r19 judged at the tree stage: r18's placed database (variant ``power1``, seeded from ``base`` up to placement), the tree stage with ``flow/scripts/clock_sizes.tcl`` at commit 8d83106, and the rest of the flow unchanged, at 6 threads beside other runs. It was then timed and judged as the sign-off does it, under the release bars, with the own checks run by the commands of ``make signoff``. Like r18 it places its pins freely, which the later flow no longer does.

Verdict
-------

::

   PASS  power        4 of 4 items passed, 438 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 7.6932e+05, recorded as 7.882e+05 (within 1.58e+04)
           fail excepted_endpoints: 303, recorded as 299 (within 0.02)
           fail power_mw: 54.527, recorded as 62.717 (within 1.25)
           fail synth_cells: 57612, recorded as 56427 (within 1.13e+03)
   SIGNOFF FAIL xpic (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The power goal is met with 54.53 mW. ``record`` fails only because ``runs/signoff.csv`` still holds release 1.1's rows, which a layout with this lever cannot be within 2% of. The loop report, the clock report and the scan flush passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (baseline)
     - r20 (leaves sized)
   * - Power on ``test=workload`` (mW)
     - 63.23
     - 54.53
   * - Clock / sequential / combinational / macro (mW)
     - 20.99 / 20.55 / 14.02 / 7.67
     - 12.30 / 20.46 / 14.10 / 7.67
   * - Internal / switching / leakage (mW)
     - 45.70 / 17.52 / 0.01
     - 38.32 / 16.19 / 0.01
   * - Setup, func, slow / typ / fast (ns)
     - +0.020 / +2.230 / +2.596
     - +0.034 / +2.228 / +2.596
   * - Hold, func, slow / typ / fast (ns)
     - +0.366 / +0.238 / +0.134
     - +0.362 / +0.234 / +0.125
   * - Setup, shift, slow (ns)
     - +24.02
     - +23.89
   * - Loop slack (ns, own loop report)
     - +0.331
     - +0.330
   * - clk insertion / register skew / decision register skew (ns, own clock report)
     - 1.724 / 0.281 / 0.044
     - 1.725 / 0.293 / 0.040
   * - Worst clock pin slew at typ (sign-off clocks)
     - 41.3 ps
     - 74.8 ps
   * - Placed cells, cell area
     - 59,200, 792,316 um2
     - 59,252, 769,322 um2
   * - Wire length
     - 2,250,065 um
     - 2,247,288 um
   * - Static IR drop
     - 0.100% (1.20 mV)
     - 0.091% (1.09 mV)

The lever saved 8.71 mW at sign-off, against 8.77 mW at the tree stage (run r19), all of it in the clock group, and cost no timing figure more than 0.01 ns. The register skew grew from 0.246 ns at the tree stage to 0.293 ns on the final database, 7 ps inside the specification's 0.3 ns, where r18's grew by -0.004 ns. The routed timing ECO therefore now lifts registers that arrive more than 0.27 ns before the latest on extracted parasitics (``flow/scripts/eco_lift.tcl``, commit cbb080b): on r20's routed database, before the ECO, it lifted 23 registers behind 5 ``sg13g2_buf_4`` and read 0.267 ns. That was a trial on a copy of the database, not a run of the ECO stage.

The sign-off's worst clock pin slew at typ nearly doubled, to 74.8 ps against a limit of 150 ps, because each leaf now drives its registers with ``sg13g2_buf_4``.

In r20 a buffer that drives clock gates counted as a leaf too, since no tree buffer hangs directly on it. Run r21 showed what that costs once the gates' branches are routed, and the sizing now leaves such buffers as built.
