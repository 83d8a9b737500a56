r18: baseline of release 2.0, release 1.2's RTL through release 1.1's flow
=========================================================================

Run r18 is the first layout of the RTL that holds release 1.2's function (commit fc722a7: ``rtl/`` and ``tb/`` with the capture-done change, the lock copied in). The flow, its scripts and every setting are those of release 1.1, unchanged, so the run shows what the capture-done logic costs in a new layout and gives the power breakdown from which the levers of release 2.0 are ranked (specification, Power).

How it was run
--------------

``make -f flow/Makefile final NUM_CORES=8`` ran from 17:45 to 19:11 UTC into an empty build folder: the synthesized netlist was written at 17:47, the placed database at 17:56, the tree stage's at 18:06, the routed timing ECO's at 19:01 and the GDS at 19:07, and the final stage's clock and loop reports ended at 19:11. The sign-off under the release bars and the own checks were then run by hand with the commands of ``make signoff`` (``signoff run signoff/xpic.toml -D variant=base --release -j 8``, then the loop report, clock report, scan flush and four-state simulation), from 19:12 to 19:26 UTC (the command took about 10 minutes). ``make signoff`` itself was not used, because its flow dependency would have rebuilt the tree stage, whose scripts had changed for the trials of run r19 by then.

Verdict
-------

::

   PASS  power        4 of 4 items passed, 446 s
   PASS  drc          3 of 3 items passed, 722 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 63.234 (at most 56.4)
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF FAIL
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: FAIL

Every check but two passed. ``goals`` fails on the power goal of the lock, as expected of the baseline. ``record`` compares with release 1.1's rows in ``runs/signoff.csv`` and fails on ``synth_cells`` (57,612 against 56,427) and ``excepted_endpoints`` (303 against 299). Both figures equal the rows of release 1.2's configuration, so the difference is the capture-done logic and its synchronizer bit.

Against release 1.2
-------------------

Sign-off figures are read from ``report.json``, the loop and clock figures from the own reports on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.2, ECO)
     - r18 (baseline, new layout)
   * - Setup, func, slow / typ / fast (ns)
     - +0.064 / +2.448 / +2.769
     - +0.020 / +2.230 / +2.596
   * - Hold, func, slow / typ / fast (ns)
     - +0.295 / +0.204 / +0.111
     - +0.366 / +0.238 / +0.134
   * - Setup, shift, slow (ns)
     - +22.23
     - +24.02
   * - Loop slack (ns, own loop report)
     - +0.295
     - +0.331
   * - clk insertion / register skew / decision register skew (ns, own clock report)
     - 1.734 / 0.211 / 0.018
     - 1.724 / 0.281 / 0.044
   * - Worst clock pin slew at typ (sign-off clocks)
     - 43.1 ps
     - 41.3 ps
   * - Placed cells, cell area, utilization
     - 58,707, 789,621 um2, 65.7%
     - 59,200, 792,316 um2, 65.9%
   * - Wire length
     - 2,242,874 um
     - 2,250,065 um
   * - Static IR drop
     - 0.136% (1.63 mV)
     - 0.100% (1.20 mV)
   * - Power on ``test=workload``
     - 62.75 mW
     - 63.23 mW

The worst setup path at slow runs from the LMS accumulator ``u_lms/g_filter[3].g_tap[1].g_present.g_part[1].value[14]`` into the feedforward product register ``u_ffe/term[40]``, the same kind of path as in r17, and has 0.044 ns less slack. The loop has 0.036 ns more. The register skew is 0.07 ns higher than in r17 and still inside 0.3 ns, and the decision registers spread 0.044 ns against 0.018 ns, inside 0.05 ns. The static drop fell from 0.136% to 0.100% on the same grid. Its cause was not traced.

.. image:: r18_worst_path.png
   :width: 600

Power
-----

The sign-off's groups on the whole workload run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock
     - 20.99
   * - Sequential
     - 20.55
   * - Combinational
     - 14.02
   * - Macro
     - 7.67
   * - Internal / switching / leakage
     - 45.70 / 17.52 / 0.01
   * - Total
     - 63.23

Summed by cell from the sign-off's ``power/instances.tsv``, the 1,035 ``sg13g2_buf_16`` of the ``clk`` and ``aclk`` trees draw 19.30 mW, against 0.16 mW for the 275 other tree cells (dummy loads and the few smaller buffers) and 0.85 mW for the 154 clock gates. The tree builder chose ``sg13g2_buf_16`` for every buffer it added (``CTS-0051 Sink buffer is sg13g2_buf_16``), including the 786 leaf buffers that each drive up to 8 register clock pins. These buffers are the largest single item of the figure, and the first lever (run r19) works on them. The breakdown by unit, split into traffic and idle, is in the specification's section on power.
