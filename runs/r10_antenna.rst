r10: antenna repair of the ECO repeated, whole sign-off
======================================================

The whole sign-off of run r09 failed on one item, an antenna ratio::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net16456 on Metal3 at u_ffe/u_symbol_gate/u_cell_clone_2/GATE (ratio 208.81, at most 200.00)

The net is the enable of the feedforward clock gate clones. The ECO repaired antennas once after routing: its repair found 12 nets, put in 30 diodes and routed again, and its final check still reported this one net, which the flow did not act on. Commit f96b50b makes the ECO repeat the check, a repair with a 10% ratio margin and a route, up to three times.

Run r10 reran the ECO stage and the final stage with that script on the routed database of r09 (stamps of the earlier stages copied, 8 threads, OR_SEED 1). The ECO's timing repair did the same as in r09 (94 slow drivers and 212 SRAM pins buffered, one cell resized, 413 hold buffers). The antenna loop then ran twice::

   [INFO ANT-0002] Found 12 net violations.
   [INFO GRT-0015] Inserted 30 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.

.. image:: r10_route.png
   :width: 600

.. image:: r10_worst_path.png
   :width: 600

The flow's figures on the final database differ from r09 only where the extra diode moved a route: setup +0.041 ns at slow (+0.018 ns in r09, same worst path from ``u_deskew/pair_x_q[43]`` to ``u_ffe/term[165]``), hold +0.334 ns at slow and +0.115 ns at fast, loop slack +0.323 ns, and the same clock report.

Sign-off
--------

``make signoff VARIANT=r10 SIGNOFF_ARGS=--record`` (10 jobs, sign-off 1 hour 30 minutes, DRC 5,000 s) with an empty pending list::

   PASS  antenna      1 of 1 items passed, 150 s
   PASS  slack        42 of 42 items passed, 232 s
   PASS  drc          3 of 3 items passed, 5000 s
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record rewrote ``runs/signoff.csv`` with the figures of r10. Setup at slow is +0.046 ns in func (+0.023 ns in r09), hold at fast +0.113 ns, 58,568 placed cells with 788,555 um2 of cell area (65.7%), 62.7 mW, IR drop 0.110% (1.31 mV), 0 DRC violations. The project's checks after it: loop report +0.323 ns, scan flush 8 of 8 chains, four-state simulation 13 of 13, and the clock report with its two skew misses (0.327 ns against 0.3 ns, and 0.108 ns against 0.05 ns among the decision registers), so ``make signoff`` itself ends in a failure of the clock report.

``make handoff VARIANT=r10`` wrote the views from this database, and all 16 read-back checks passed; ``make handoff-selftest`` caught all 12 damaged views.
