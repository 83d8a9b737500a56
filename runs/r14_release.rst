r14: release 1.1, a fresh clone built into an empty folder
===========================================================

Run r14 is the release run of 1.1. Its inputs are commit b476e42: the flow of release 1.0 (commit 213186c, run r11) with the decision registers' own clock branch (``flow/scripts/loop_branch.tcl``) and the register skew trim (``flow/scripts/clock_trim.tcl``) in the tree stage by default, the split clock nets named apart from their buffers, the ECO's renaming replaced by a name check, the clock and loop reports timing on one thread, and both skew rows removed from ``signoff/pending``. The tree was judged before any detailed routing in run r13.

How it was run
--------------

Commit b476e42 was cloned into ``/work/rel11``, beside the project's lock, whose ``build/`` is a link to an empty folder under ``/var/cache``. There ``make signoff SIGNOFF_ARGS=--release NUM_CORES=8`` and then ``make handoff NUM_CORES=8`` ran in the background (``OR_SEED=1``). No input of the flow was changed while it ran.

- The flow from synthesis to GDS took 2 hours 27 minutes (23:30 to 01:57 UTC): detailed routing 52 minutes (43 in r11), the ECO stage with its extractions 33 minutes, the tree stage 15 minutes, of which about 5 are the branch's tap search. Other runs shared the machine in the first hour (the tree stage of r13b and the global route of r13).
- When the final stage was written, the record run started on the same build, beside the sign-off (see The record run).
- The sign-off under the release bars took 31 minutes and the own checks 9 (02:00 to 02:40 UTC). ``make signoff`` exited 0.
- ``make handoff`` followed (02:40 to 02:58 UTC): it wrote every view from the final database and read each one back, 16 passed, 0 failed. ``make handoff-selftest`` then caught all 12 damaged views (``12 detected, 0 not detected``). The Liberty models are up to 0.273 ns optimistic for input hold at slow and 0.093 ns at fast against the block (r11: 0.272 and 0.094 ns).

The tree stage repeated r13's lines, and its DEF is byte for byte r13's::

   loop branch: tap clknet_3_6_0_clk (driver arrival 0.992 ns, 411 um from the centre), root sg13g2_buf_16
   clock trim: after 14 gate moves, register skew 0.325 ns (1.506 to 1.831), loop register skew 0.029 ns (1.751 to 1.780)
   clock trim: after 7 lift buffers, register skew 0.264 ns (1.567 to 1.831), loop register skew 0.029 ns (1.751 to 1.780)

The ECO stage printed the tree's figures on the extracted parasitics of the routed database before its repair::

   eco clock: extracted parasitics of 5_3_fillcell, slow, register skew 0.211 ns (1.522 to 1.733), decision register skew 0.017 ns (1.622 to 1.639)

The skews after routing are those that the tree stage estimated or smaller (0.206 and 0.027 ns on placement parasitics), so no step after routing corrects them.

Sign-off under the release bars
-------------------------------

The command's lines, then the last lines of ``make signoff SIGNOFF_ARGS=--release``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  antenna      1 of 1 items passed, 412 s
   PASS  electrical   19 of 19 items passed, 577 s
   PASS  slack        42 of 42 items passed, 585 s
   PASS  clocks       16 of 16 items passed, 897 s
   PASS  routing      6 of 6 items passed, 973 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 1654 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1863 s
   PASS  lvs          10 of 10 items passed, 1885 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS

The own clock report in that run::

   clk   slow       3468    1.594    1.523    1.734    0.211
   clk   fast       3468    0.582    0.556    0.624    0.069
   aclk  slow        288    1.387    1.321    1.423    0.103
   aclk  fast        288    0.508    0.476    0.524    0.048
   loop registers: 180, slow arrival 1.618 to 1.636 ns, on 30 leaf nets
   pass  clock_insertion_delay: clk insertion delay at slow 1.734 ns (at most 1.8)
   pass  clock_register_skew: clk register skew at slow 0.211 ns (at most 0.3)
   pass  loop_register_skew: loop register skew at slow 0.018 ns (at most 0.05)
   slow: setup 0.060 ns (total 0.000), hold 0.298 ns (total 0.000)
   fast: setup 2.816 ns (total 0.000), hold 0.113 ns (total 0.000)
   clock_report: 0 failures

The own loop report: ``loop: 180 decision registers, worst slack 0.295 ns at the slow corner``, no path from an LMS register into a decision register, 4,555 cells in a bounding box of 309 x 620 um centred at (1465, 578) um. The scan flush passed on all 8 chains and the four-state simulation 13 of 13.

The record run
--------------

``signoff run signoff/xpic.toml --record --out build/signoff/record -j 5`` in the release clone, 02:01 to 03:50 UTC, beside the sign-off under the release bars, the own checks and the hand-off, without the release bars, so with the kit's extra DRC rules::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 1385 s
   PASS  lvs          10 of 10 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 6481 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the 15 figures of ``runs/signoff.csv``, committed from it unchanged. Against r11's record, 6 changed: cell area 788,199 um2 (788,555), hold slack 0.111 ns (0.113), power 62.72 mW (62.68), setup slack 0.064 ns (0.046), timed endpoints 23,406 (23,420), wire length 2,219,120 um (2,219,370); the other figures are equal. The sign-off under the release bars had compared r14 with r11's record: 17 of 17 passed.

Against r11
-----------

Sign-off figures are read from the two runs' ``report.json`` under the release bars; flow figures from the own reports on each final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.0)
     - r14 (release 1.1)
   * - Sign-off verdict, release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Whole ``make signoff``
     - OPEN (two skew rows)
     - PASS, pending list empty
   * - Setup, func, slow / typ / fast (ns, sign-off)
     - +0.046 / +2.427 / +2.760
     - +0.064 / +2.448 / +2.770
   * - Hold, func, slow / typ / fast (ns, sign-off)
     - +0.331 / +0.208 / +0.113
     - +0.295 / +0.204 / +0.111
   * - Setup, shift, slow (ns, sign-off)
     - +24.92
     - +24.95
   * - Clock skew and worst clock pin slew (sign-off clocks)
     - 0.310 ns, 73.9 ps
     - 0.203 ns, 43.1 ps
   * - clk insertion / register skew (ns, own clock report)
     - 1.771 / 0.327
     - 1.734 / 0.211
   * - Decision registers: arrival, skew (ns), leaf nets
     - 1.528 to 1.636, 0.108, 32
     - 1.618 to 1.636, 0.018, 30
   * - Loop slack (ns, own loop report)
     - +0.323
     - +0.295
   * - IR drop (sign-off), power
     - 0.110% (1.31 mV), 62.7 mW
     - 0.136% (1.63 mV), 62.7 mW
   * - Placed cells, cell area, utilization
     - 58,568, 788,555 um2, 65.7%
     - 58,539, 788,199 um2, 65.6%
   * - Wire length, vias
     - 2,219,370 um, 362,871
     - 2,219,120 um, 362,693
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass
   * - Hand-off read-back
     - 16 passed, selftest 12 of 12
     - 16 passed, selftest 12 of 12

.. image:: r14_route.png
   :width: 600

.. image:: r14_worst_path.png
   :width: 600

The worst setup path at slow is drawn in yellow on the final layout (``make -f flow/Makefile path-picture STAGE=6_final``, run on a copy of r14's final database).

Where r14 is below r11
----------------------

- Loop slack, +0.295 against +0.323 ns. The worst loop path of r14 runs from ``u_dfe_loop/g_component[0].g_position[3].g_slot[1].g_bit[8].select[1]`` to ``g_component[3].g_position[3].g_slot[1].g_bit[5].select[1]``. Timed on both final databases (``report_checks`` between that pair, extracted parasitics, slow): in r14 its data path takes 6.248 ns, through the placement buffer ``u_dfe_loop/place14554`` (``buf_1``, 5 loads, 0.325 ns) right after the launching register; in r11 the worst path of the same pair took another branch, 6.040 ns, for +0.370 ns. The clock terms of the pair are better in r14: capture minus launch plus the reconvergence credit is -0.039 ns, against -0.172 ns in r11. The tree stage moved only 126 of the loop unit's 7,065 cells, by 4.8 um on average (DEF of the tree stage against r11's), so the longer data path arose in global routing, detailed routing or the repairs after them; which of them was not traced.
- Hold at fast, +0.111 against +0.113 ns, on the same path as in r11 (``u_deskew/sram_y_rd_addr[4]`` into ``u_deskew_y/u_macro/B_ADDR[4]``): the register's output net is 2 fF lighter after the ECO's routing (54.8 against 56.9 fF), so the data arrives 3 ps earlier, and the capture clock is 1 ps earlier.
- Hold at slow, +0.295 against +0.331 ns, and IR drop, 0.136 against 0.110%: both are far inside their limits. The worst VSS node moved from (1605, 680) um to (1512, 681) um, inside the decision register cluster, where the branch's 37 ``buf_16`` now stand. Neither was analysed further.

Clock pin slew and the lift buffers
-----------------------------------

The worst clock pin slew that sign-off reads fell from 73.9 to 43.1 ps. No ``buf_1`` drives a clock leaf: the trim's sizes stop at ``buf_2``, and it chose 6 ``buf_16`` and 1 ``buf_4`` for the 9 early registers. The branch's 30 leaves are ``buf_16``, as are the tree builder's. The project's clock report on r14's final database, with the lines that commit 80d61cd added::

   register clock pins: worst slew at slow 68.0 ps at u_deskew/sram_y_rd_addr[1]$_DFFE_PN0P_/CLK, driven by sg13g2_buf_16
   register clock pins by driving cell: sg13g2_buf_16 3755, sg13g2_buf_4 1

On r11's final database the same lines give 109.3 ps at the same pin, and ``buf_16`` on all 3,756 register clock pins. The ``buf_4`` is one of the trim's lift buffers, with one register.

The clock report run repeatedly
-------------------------------

The own clock report aborted once in r11's first sign-off under the release bars (``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``, raised in ``sta::dbNetwork::vertexId`` from ``ArrivalVisitor::enqueueRefPinInputDelays`` in a worker thread of OpenSTA's dispatch queue, while the arrival search seeded the input delays that count from a reference pin). The same report on the same database ran cleanly before and after, so the abort depends on the threads' order; its cause inside OpenROAD was not found. The clock and loop reports now call ``set_thread_count 1`` after the parasitics are read, so the arrival search runs without worker threads. Repeated on one database each, with the report as in b476e42 on r11 and as in 80d61cd (with the slew lines) on r14:

- r11's final database, 8 runs one after the other (22:44 to 23:00 UTC): each ended with ``clock_report: 2 failures`` (the two skew targets that release 1.0 misses), none aborted, and no ``ORD-2018`` line;
- a copy of r14's final database, 4 runs (02:42 to 02:53 UTC): each ended with ``clock_report: 0 failures``, none aborted.

With the report in ``make signoff`` and in the final stage, that is 14 runs without an abort on the two databases, against one abort in r11's runs with 8 threads. A crash still fails the check, as the verdict's selftest shows.

Two reports at once on one build share the flow's extraction files (``objects/.../6_final_slow.spef``): a clock report started by hand on r14's build beside another report stopped with ``[ERROR STA-1670] ... 6_final_slow.spef line 1943471, syntax error``, because the other run was writing the file. It was stopped before the own checks of ``make signoff`` began, which rewrote the files, and the repeated runs above used a copy of the database in a folder of their own.

Checks seen to fail
-------------------

Each new check of the tree stage and the ECO was run once on a bad input, on scratch copies of r11's databases:

- ``loop_branch.tcl`` on r11's tree database: with fanouts 6 5 5 it stopped with ``loop branch: fanouts 6 5 5 do not give 180 registers``; with the LMS registers added to the decision set, ``the decision registers lie behind clones of 27 gates``; with only a third of the decision registers named, ``gate u_dfe_loop/u_symbol_gate/u_cell_clone_32 also clocks u_dfe_loop/g_component\[0\]...select\[2\]$_DFF_PN0_``.
- ``name_check.tcl``: it passed on r11's final database, failed on a copy with one net added under a cell's name (``name check: 1 nets share the name of a cell: u_axi_slave/_432_``), and failed on r11's tree database, before the ECO renamed its two split nets (``clknet_0_aclk_regs_split_0 clknet_0_aclk_regs_split_1``).
- The verdict with an empty pending list on r11's own logs: ``signoff: clock-report: FAIL: clock_register_skew failed and is not on the pending list; loop_register_skew failed and is not on the pending list``.

After the release
-----------------

Commit 80d61cd merges the two copies of the walk from a register to its clock gate into ``clock_taps.tcl`` and adds the slew lines to the clock report. Its tree stage, run on r11's placement at 8 threads (variant r13b), wrote a DEF byte for byte equal to that of this run's tree stage. A clone of it rebuilds the stages from the tree on, because their input files changed; that rebuild was not run.
