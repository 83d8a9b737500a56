r17: release 1.2, a fresh clone built into an empty folder
===========================================================

Run r17 is the release run of 1.2. Its inputs are commit 65846ab: release 1.1's flow unchanged, the capture-done ECO of run r15, the bench that catches the flag's hand-made mutants, and the hand-off models margined over a range of drivers.

How it was run
--------------

Commit 65846ab was cloned into ``/work/rel12``, beside the project's lock, whose ``build/`` is a link to an empty folder under ``/var/cache``. There ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` ran in the background from 14:11 to 16:12 UTC (2 hours 1 minute) and exited 0. No input of the build changed while it ran. Its steps:

- Release 1.1's flow from synthesis to GDS, 14:11 to 15:20 UTC: global route at 14:40, detailed routing 21 minutes (701% CPU), and the final stage with its clock and loop reports.
- The sign-off of ``xpic`` under the release bars and its own checks, 15:22 to 15:37 UTC (the command took 12 minutes).
- The ECO of release 1.2 on that final database, 15:37 to 15:55 UTC, and the sign-off of ``xpic_capture_done`` under the release bars with its own checks, 15:55 to 16:12 UTC (the command took 14 minutes).

A ``make capture-done`` started by hand at 15:23, to run the ECO beside the sign-off of ``xpic``, was overtaken. The sign-off of ``xpic`` took 12 minutes instead of the 30 that an earlier machine needed, so ``make signoff`` reached its own ECO step at 15:37, before the hand-started one had written its stamp. That step found no stamp, removed the unfinished database (``capture_done: inputs changed, removing its database``) and ran the ECO from the start, and the hand-started make failed on the removed files. Nothing of the hand-started run stayed in the results, and the patched database that ``make signoff`` wrote is byte for byte that of run r16 (below).

Both final databases are byte for byte those of run r16, built from commit fe4e671 on the same machine (SHA-256 of ``6_final.odb``, ``6_final.def`` and ``6_final.v``, in the r16 record). r16's layout in turn gave every figure that r15 reported, so release 1.1's database is again the one that r14 signed off, as far as those figures show. No file of r14 or r15 was kept to compare byte for byte.

Sign-off under the release bars
-------------------------------

The last lines of each configuration, then those of ``make signoff``::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS

   PASS  frozen       7 of 7 items passed, 303 s
           note: placement: frozen.except allows 251 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  drc          3 of 3 items passed, 747 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic_capture_done: 31 passed; not applicable: rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS
   signoff: xpic PASS, xpic_capture_done PASS

The ``record`` check of ``xpic`` compared the build with r14's record and passed 17 of 17, so r14's rows in ``runs/signoff.csv`` stand for ``xpic`` and no record run of ``xpic`` was made. The ``record`` check of ``xpic_capture_done`` compared it with the rows that r15's run with ``--record --only`` wrote, and passed 17 of 17. ``signoff/pending`` is empty.

The ECO against its goals
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r15
     - r17
   * - cells_added
     - at most 430
     - 420
     - 420
   * - cells_removed
     - at most 251
     - 251
     - 251
   * - cells_resized, cells_moved
     - 0
     - 0, 0
     - 0, 0
   * - nets_rerouted
     - at most 1,118
     - 1,061
     - 1,061

The ``[frozen]`` check passed 7 of 7: ports, pins, pin order, outline, placement and clock tree of release 1.1 are unchanged but for the 251 removed cells and the 4 new registers that its table lists. The ECO's own lines are r15's and r16's (388 gates and 4 registers added, 252 cells removed, 702 nets to route).

Release 1.2 against release 1.1
-------------------------------

Sign-off figures are read from the ``report.json`` of each configuration in this run, and flow figures from the own reports on each final database. The figures of ``xpic`` in r17 equal r14's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.1)
     - r17, ``xpic`` (release 1.1)
     - r17, ``xpic_capture_done`` (release 1.2)
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
   * - Setup, func, slow / typ / fast (ns)
     - +0.064 / +2.448 / +2.770
     - +0.064 / +2.448 / +2.770
     - +0.064 / +2.448 / +2.769
   * - Hold, func, slow / typ / fast (ns)
     - +0.295 / +0.204 / +0.111
     - +0.295 / +0.204 / +0.111
     - +0.295 / +0.204 / +0.111
   * - Setup, shift, slow (ns)
     - +24.95
     - +24.95
     - +22.23
   * - Loop slack (ns, own loop report)
     - +0.295
     - +0.295
     - +0.295
   * - clk insertion / register skew / decision register skew (ns, own clock report)
     - 1.734 / 0.211 / 0.018
     - 1.734 / 0.211 / 0.018
     - 1.734 / 0.211 / 0.018
   * - Clock skew and worst clock pin slew (sign-off clocks)
     - 0.203 ns, 43.1 ps
     - 0.203 ns, 43.1 ps
     - 0.203 ns, 43.1 ps
   * - IR drop, power on ``test=workload``
     - 0.136% (1.63 mV), 62.72 mW
     - 0.136% (1.63 mV), 62.72 mW
     - 0.136% (1.63 mV), 62.75 mW
   * - Placed cells, cell area, utilization
     - 58,539, 788,199 um2, 65.6%
     - 58,539, 788,199 um2, 65.6%
     - 58,707, 789,621 um2, 65.7%
   * - Wire length
     - 2,219,120 um
     - 2,219,120 um
     - 2,242,874 um
   * - Timed endpoints
     - 23,406
     - 23,406
     - 23,428
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

The setup slack in shift mode fell by 2.72 ns in release 1.2. Its worst path runs from ``rst_n`` to ``u_regs/reg_rdata[27]`` through ten of the ECO's gates in ``u_regs`` (``eco_cd_265`` to ``eco_cd_807``), which read the new flag into the read data. Shift mode clocks at 25 MHz, so 22.23 ns remain. Hold in shift mode is as in func.

.. image:: r17_marked.png
   :width: 600

The cells that the ECO added are ringed in red (``make -f flow/Makefile capture-done-picture``), where r15 placed them. The worst setup path at slow is that of r14:

.. image:: r17_worst_path.png
   :width: 600

Hand-off
--------

``make handoff NUM_CORES=8`` on the release build (16:13 to 16:24 UTC) wrote every view of the patched database and read each one back: 16 passed, 0 failed. Its three Liberty models are byte for byte those of run r16's hand-off, so the figures of the integration notes hold for this run. The model check's summary lines at slow::

   model: 7090 port checks compared at 5 driver points, largest optimism 0.000 ns (out_x_soft_q[4] setup fall at buf_4/buf_4/buf_4/buf_4), largest pessimism 0.228 ns (rst_n hold at buf_1/buf_1/buf_16/buf_16)
   model: 650 input checks compared at the sign-off's drivers, largest pessimism 0.171 ns (rst_n setup at buf_4/buf_4/buf_4/buf_4), mean 0.042 ns
   model: 768 output checks compared at the sign-off's drivers, largest pessimism 0.145 ns (out_y_dec[6] hold rise at buf_4/buf_4/buf_4/buf_4), mean 0.070 ns

At typ and fast the largest pessimism over the range is 0.109 and 0.062 ns (``rst_n`` hold), with no optimism. ``make handoff-selftest`` then caught all 15 damaged views (``15 detected, 0 not detected``), among them the slow model margined at ``sg13g2_buf_4`` alone. ``make capture-done-lef`` printed ``capture_done: the LEF of release 1.2 equals that of release 1.1 (2786 lines)``.

The record run
--------------

``signoff run signoff/xpic_capture_done.toml -D variant=capture_done --record --out build/signoff/capture_done-record -j 6`` ran in the release clone from 15:56 to 16:51 UTC, beside the release run's sign-off of ``xpic_capture_done`` and the hand-off, without the release bars, so with the kit's extra DRC rules. It was called directly rather than through ``make signoff-capture-done``, because that target copies the patched sources again, which the release run's checks were reading. Its lines::

   PASS  lvs          10 of 10 items passed, 782 s
   PASS  drc          3 of 3 items passed, 3338 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic_capture_done: 30 passed; not applicable: rebuilt, levels, faults, record

The 15 figures that it wrote equal the rows that r15's run with ``--record --only`` had written, so the committed ``runs/signoff.csv`` is r17's record unchanged. No record run of ``xpic`` was made, because the release run's ``record`` check of ``xpic`` passed against r14's rows.

Not run
-------

- No record run of ``xpic``: its ``record`` check passed against r14's record. The kit's extra DRC rules therefore ran on release 1.2 only (record run above), and on release 1.1 last in r14's record run.
- No chip-level timing, as the integration notes list.
