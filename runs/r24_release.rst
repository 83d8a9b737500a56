r24: release 2.0
================

Commit 8928089 was cloned into ``/work/rel20``, beside the project's lock, and its ``build/`` linked to a new, empty folder under ``/var/cache``. There one script ran, one step after the other:

- ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8``, from 00:32:53 to 01:37:11 UTC, exit code 0. The flow from synthesis to GDS took 51 minutes: synthesized netlist at 00:33, placed database at 00:40, tree stage 00:50, global route 00:55, detailed route 01:07, routed timing ECO 01:20, GDS 01:23, and the final stage's clock and loop reports after it. The sign-off under the release bars and the own checks followed. A ``make test`` at 2 threads ran beside the flow from 00:35 to 00:44.
- ``make handoff NUM_CORES=8``, to 01:45:33 UTC, exit code 0.
- ``make handoff-selftest``, to 01:47:46 UTC, exit code 0.
- The record run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_TAG=-record NUM_CORES=8 JOBS=8``, to 02:28:53 UTC, exit code 0.

No input of the build changed while it ran. The flow's databases of the tree stage, the router and the final stage are equal byte for byte to those of runs r22 and r23, built on the same machine at the same thread count from the same flow (commit 8928089 changed only the project's Makefile), so the figures of r22 are those of r24.

Sign-off
--------

The tool's own lines, from ``build/signoff/base.log`` and ``build/signoff/base.verdict``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  antenna      1 of 1 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        42 of 42 items passed, 152 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  crossings    7 of 7 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 333 s
   PASS  constrained  19 of 19 items passed, 333 s
   PASS  exceptions   3 of 3 items passed, 333 s
   PASS  sdc          23 of 23 items passed, 334 s
   PASS  routing      6 of 6 items passed, 340 s
   PASS  macros       7 of 7 items passed, 348 s
   PASS  bench        16 of 16 items passed, 348 s
   PASS  power        4 of 4 items passed, 373 s
   PASS  gatesim      24 of 24 items passed, 379 s
   PASS  lvs          10 of 10 items passed, 388 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  rtl          7 of 7 items passed, 516 s
   PASS  drc          3 of 3 items passed, 561 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS

Own checks
----------

- Loop report: ``loop: 180 decision registers, worst slack 0.218 ns at the slow corner``; bounding box 279 x 609 um.
- Clock report: ``pass  clock_insertion_delay: clk insertion delay at slow 1.665 ns (at most 1.8)``, ``pass  clock_register_skew: clk register skew at slow 0.202 ns (at most 0.3)``, ``pass  loop_register_skew: loop register skew at slow 0.024 ns (at most 0.05)``. Mean arrival on ``clk`` 1.562 ns at slow and 0.590 ns at fast, on ``aclk`` 1.327 and 0.475 ns; the SRAM clock pins on ``clk`` 0.52 to 0.59 ns ahead of the register mean at slow. Worst register clock pin slew at slow 124.5 ps.
- Scan flush: 8 passed, 0 failed, chain lengths compared with the flow's chain report.
- Four-state simulation: 13 passed, 0 failed.

Hand-off
--------

``make handoff`` wrote the views into ``build/handoff/`` in 8 minutes 22 seconds and read each back: ``16 passed, 0 failed``. The margin step moved 514, 514 and 432 tables of the slow, typical and fast models (largest shift +0.324, +0.177 and +0.108 ns, ``rst_n`` setup rise), and the model check then found a largest optimism of 0.000 ns at every corner and at each of the five driver points, over 7,090 port checks a corner; the largest pessimism at the sign-off's drivers was 0.139 ns at slow, 0.069 ns at typ and 0.040 ns at fast (``rst_n`` setup). ``make handoff-selftest``: ``15 detected, 0 not detected``.

The LEF of the hand-off (2,786 lines) equals the LEF of run r22's final database byte for byte. Without its ``ANTENNA`` lines it equals, byte for byte, the LEF that the same step wrote from the placed database of commit 65846ab (release 1.2, see r22): pins, layers, shapes, outline and obstructions. In the slow model ``clk`` carries 0.020 pF, against 0.170 pF in release 1.2, since the pin now drives one buffer a few microns inside the die.

Record run
----------

The record run took 41 minutes; its last check, the DRC with the kit's extra rules, which the release bars leave out, ended 2,300 s into it. Its lines:

::

   PASS  power        4 of 4 items passed, 360 s
   PASS  lvs          10 of 10 items passed, 398 s
   PASS  drc          3 of 3 items passed, 2300 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: PASS

It wrote ``runs/signoff.csv`` of the clone again, and the file came out equal byte for byte to the committed one, which the record run of r22 had written: the 15 rows of ``xpic`` in the repository are this build's record. The own checks of the record run passed as in the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r17 (release 1.2)
     - r24 (release 2.0)
   * - Power on ``test=workload``
     - 62.75 mW
     - 54.95 mW (-12.4%)
   * - Clock / sequential / combinational / macro
     - not recorded in r17; r18 (release 1.2's RTL through release 1.1's flow): 20.99 / 20.55 / 14.02 / 7.67 mW
     - 12.72 / 20.49 / 14.07 / 7.67 mW
   * - Internal / switching / leakage
     - not recorded in r17; r18: 45.70 / 17.52 / 0.01 mW
     - 38.62 / 16.32 / 0.01 mW
   * - Setup, func, slow / typ / fast
     - +0.064 / +2.448 / +2.769 ns
     - +0.084 / +2.100 / +2.576 ns
   * - Hold, func, slow / typ / fast
     - +0.295 / +0.204 / +0.111 ns
     - +0.359 / +0.246 / +0.134 ns
   * - Setup, shift, slow
     - +22.23 ns
     - +24.13 ns
   * - Loop slack (own loop report)
     - +0.295 ns
     - +0.218 ns
   * - clk insertion / register skew / decision register skew (own clock report)
     - 1.734 / 0.211 / 0.018 ns
     - 1.665 / 0.202 / 0.024 ns
   * - Clock skew, worst clock pin slew at typ (sign-off clocks)
     - 0.203 ns, 43.1 ps
     - 0.215 ns, 76.1 ps
   * - Placed cells, cell area
     - 58,707, 789,621 um2
     - 59,427, 770,494 um2
   * - Wire length
     - 2,242,874 um
     - 2,259,556 um
   * - Static IR drop
     - 0.136% (1.63 mV)
     - 0.109% (1.31 mV)

The flow's power report (``make -f flow/Makefile power-report STAGE=6_final``) was run on r22's final database, which equals r24's byte for byte: 54.81 mW for the whole run (the sign-off: 54.95 mW), 83.53 mW in the traffic window and 8.10 mW in idle, against 95.03 and 9.98 mW on the baseline r18. By group, whole run: clock 12.72, sequential 20.42, combinational 14.01, macro 7.66 mW; in traffic: clock 16.75, sequential 29.05, combinational 20.87, macro 16.86 mW; in idle: clock 4.73, sequential 2.67, combinational 0.42, macro 0.29 mW. The clock tree itself draws 11.84 mW of the whole run. ``make -f flow/Makefile power-selftest`` on that report caught 7 of 7 damaged inputs.

The worst setup path at slow runs from the LMS accumulator ``u_lms/g_filter[1].g_tap[0].g_present.g_part[1].value[17]`` into the feedforward product register ``u_ffe/term[250]``.

.. image:: r24_route.png
   :width: 600

.. image:: r24_worst_path.png
   :width: 600
