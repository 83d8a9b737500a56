r26: release 2.1
================

Run r26 builds the mended register block (commit 409df3e) with the tree trim's bound at 1.84 ns (commit 8a8659d, see r25) and two rounds of the routed timing ECO (commit 4461bb3) at 8 threads, in ``/work/main`` with ``build/`` linked to a new, empty folder under ``/var/cache``. Every input of the flow was committed before the run started, and the docs-only commits in between changed none of them.

First round
-----------

``make signoff SIGNOFF_ARGS=--release`` on the flow of commit 8a8659d (one round of the routed timing ECO) built the block from synthesis to GDS in 54 minutes. The tree stage sized 81 leaves, as in r25's trial, and the clock group fell back to 13.00 mW (power 55.22 mW). One item failed besides the record of release 2.0:

::

   FAIL  slack        41 of 42 items passed, 316 s
           fail setup/func/slow_1p08V_125C: -0.019585 ns (at least 0), u_lms/g_filter[1].g_tap[0].g_present.g_part[1].value[17]$_DFF_PN0_/Q to u_ffe/term[250]$_DFF_PN0_/D; 2 of 7855 endpoints miss, by 0.03125 ns in all

The ECO's setup repair had taken the same path from -0.065 ns to its margin, and ended at +0.055 ns on its own extraction:

::

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.920 |     -197.9 |      -43.8 |     76 | u_deskew/sram_x_wr_addr\[3\]$_DFFE_PN0P_/D
      4* |       0 |       1 |        2 |      0 |     1 |    +0.0% |   -0.065 |     -187.2 |       -0.1 |     76 | u_ffe/term\[250\]$_DFF_PN0_/D
   final |       0 |       9 |        4 |      0 |     3 |    +0.0% |    0.055 |     -187.1 |        0.0 |      0 | u_ffe/term\[19\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 57 hold buffers.

After its 57 hold buffers and the routing of its changes, sign-off read -0.020 ns there. The flow's ECO can run several rounds, each on the extraction of the round before (``XPIC_ECO_ROUNDS``), and now runs two (commit 4461bb3). The first round is unchanged; the second found 3 setup endpoints and 22 hold endpoints on the first round's extraction, resized 4 cells, inserted 19 hold buffers and sized up 12 leaves whose registers arrived after 1.76 ns:

::

   eco lift: 12 of 12 leaves sized up for registers after 1.760 ns
   eco lift: 0 buffers for registers before 1.495 ns (latest 1.765 ns)
   [INFO RSZ-0094] Found 3 endpoints with setup violations.
      final |       0 |       4 |        0 |      0 |     2 |    +0.0% |    0.051 |     -187.5 |        0.0 |      0 | u_ffe/term\[292\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 19 hold buffers.

Release run
-----------

With two rounds, the ECO and final stages ran again on the same routed database (37 minutes, 14 of them the second round), and these runs followed, one after the other unless stated:

- the record run, ``make signoff SIGNOFF_ARGS=--record SIGNOFF_TAG=-record``: SIGNOFF PASS, 29 passed, the kit's extra DRC rules among them (drc 3 of 3 in 2,001 s), every own check passed; it rewrote the 15 rows of ``runs/signoff.csv`` (commit 080a48e);
- ``make handoff`` beside the record run's sign-off: 16 passed, the Liberty models 0.000 ns optimistic at all five driver points and 0.046 ns pessimistic at most; then ``make handoff-selftest``: 15 detected, 0 not detected;
- ``make signoff SIGNOFF_ARGS=--release`` after the record was committed: SIGNOFF PASS, 30 passed, record 17 of 17, but the own clock report stopped with a segmentation fault (``signoff: clock-report: FAIL: exit code 2 without a FAIL line``), so the run ended in FAIL;
- ``make signoff SIGNOFF_ARGS=--release`` again, with the clock report reading the stage's SDC alone (commit 55df8b0), whose lines are below.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  placement    3 of 3 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  corners      12 of 12 items passed, 188 s
   PASS  bench        16 of 16 items passed, 240 s
   PASS  routing      6 of 6 items passed, 397 s
   PASS  coverage     3 of 3 items passed, 399 s
   PASS  grid         7 of 7 items passed, 417 s
   PASS  macros       7 of 7 items passed, 424 s
   PASS  power        4 of 4 items passed, 439 s
   PASS  lvs          10 of 10 items passed, 447 s
   PASS  constrained  19 of 19 items passed, 460 s
   PASS  clocks       16 of 16 items passed, 460 s
   PASS  exceptions   3 of 3 items passed, 460 s
   PASS  sdc          23 of 23 items passed, 460 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  gatesim      24 of 24 items passed, 521 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 541 s
   PASS  rtl          7 of 7 items passed, 580 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: rdc: pass
   signoff: PASS

The clock report had stopped the same way in the final stage of the record run, inside OpenROAD (``sta::ArrivalVisitor::enqueueRefPinInputDelays``, under ``get_property`` of a register pin's clocks), on one thread, and ran cleanly by hand right after (1.764 ns, 0.268 ns, 0.029 ns) and as the record run's own check. It read the stage's SDC and then sourced the project's SDC on top of it, which defines both clocks anew while the stage's port budgets still name their reference pins. The loop report reads the stage's SDC alone and never stopped. The clock report now does the same; its clock figures are unchanged, and the fast setup it prints reads 2.863 ns against 2.847 ns. Three runs of the old script and three of the new one, side by side on the same database, all ran cleanly, so the crash was not reproduced and its cause is inferred.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r24 (release 2.0)
     - r26 (release 2.1)
   * - Power on ``test=workload``
     - 54.95 mW
     - 55.30 mW
   * - Clock / sequential / combinational / macro
     - 12.72 / 20.49 / 14.07 / 7.67 mW
     - 13.05 / 20.57 / 14.01 / 7.67 mW
   * - Setup at slow, func
     - +0.084 ns
     - +0.017 ns
   * - Hold at slow, typ and fast, func
     - +0.359, +0.246, +0.134 ns
     - +0.377, +0.247, +0.128 ns
   * - Setup at slow, shift
     - +24.13 ns
     - +24.32 ns
   * - Loop slack at slow (loop report)
     - +0.218 ns
     - +0.150 ns
   * - clk insertion, register skew, decision register skew (clock report)
     - 1.665, 0.202, 0.024 ns
     - 1.764, 0.268, 0.029 ns
   * - Placed cells, cell area
     - 59,427, 770,494 um2
     - 58,972, 771,877 um2
   * - Wire length
     - 2,259,556 um
     - 2,235,360 um
   * - Excepted endpoints
     - 303
     - 211
   * - Static IR drop
     - 0.109% (1.31 mV)
     - 0.110% (1.33 mV)

The worst setup path at slow runs from the LMS accumulator ``u_lms/g_filter[1].g_tap[1].g_present.g_part[1].value[14]`` into the feedforward product register ``u_ffe/term[187]``, the kind of path that bounds every release (``r26_worst_path.png``). The loop slack fell from +0.317 ns after the first round to +0.150 ns after the second; the worst loop path was not traced. The scan chains hold 496 flip-flops each in chains 0 to 5, 491 in chain 6 and 283 in chain 7, which has ``u_regs/core_on`` since this release.

.. image:: r26_worst_path.png

Not checked: the LEF was not compared with release 2.0's, whose build is gone; its pins come from the same pin table (``flow/pins.txt``). The power was not split into traffic and idle, and how much of the 0.33 mW over release 2.0's clock group each step takes was not measured.
