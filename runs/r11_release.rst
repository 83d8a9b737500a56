r11: release 1.0, a fresh clone built into an empty folder
===========================================================

Run r11 is the release run of 1.0. Its inputs are commit 213186c: the flow of run r10 with the project's own checks judged against the pending list, the loop block option removed, and ``sram_clock.tcl`` stopping when an SRAM has no ungated tap. None of these changes what the flow builds.

How it was run
--------------

Commit 213186c was cloned into a new folder whose ``build/`` is a link to an empty folder under ``/var/cache``, and ``make signoff`` then ``make handoff`` ran there in the background, at 8 threads (``NUM_CORES=8``, ``OR_SEED=1``). No input of the flow was changed while it ran.

- The flow from synthesis to GDS took 1 hour 57 minutes (13:22 to 15:19 UTC). Detailed routing took 43 minutes, the ECO stage with its extractions about 30 minutes.
- The first ``make signoff`` had ``SIGNOFF_ARGS="--release --record"``, which the command refuses::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  It judged nothing. The own checks after it ran, and the verdict script counted the command's ERROR as a failure (``make signoff`` exit 2).
- ``make handoff`` then wrote every view from the final database and read each one back: 16 passed, 0 failed. ``make handoff-selftest`` caught all 12 damaged views.
- The sign-off was then run on the same build folder from clones of 213186c placed beside the project's lock, so that the lock check compares (from the first clone's place it was not applicable). In each, ``make signoff``'s ``final`` target found every stage stamp current and rebuilt nothing.

  - Release bars, first: ``make signoff SIGNOFF_ARGS=--release JOBS=8``, 15:29 UTC. The command gave SIGNOFF PASS (30 passed) in 20 minutes. The own clock report then aborted in OpenROAD before it printed a figure (``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm``, in the threaded arrival search), so the verdict failed it, and failed both own rows, under which the report had named nothing (``signoff: FAIL``). The same report on the same database ran to its end in the final stage, in the first ``make signoff``, twice by hand right after, and in the second run below; the cause of the abort was not found.
  - Release bars, second: the same command, 15:59 UTC. SIGNOFF PASS again with the same figures, and the own checks ended open on the two rows (below). This is the run that the README reports.
  - Record: ``signoff run signoff/xpic.toml --record --out build/signoff/record -j 5``, beside the first, without the release bars, so with the kit's extra DRC rules. It wrote ``runs/signoff.csv``.

Sign-off under the release bars
-------------------------------

The command's lines for the main checks and its verdict, then the last lines of the second ``make signoff SIGNOFF_ARGS=--release``::

   PASS  antenna      1 of 1 items passed, 264 s
   PASS  slack        42 of 42 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 835 s
   PASS  lvs          10 of 10 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: open on clock_register_skew, loop_register_skew
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: OPEN

The record run
--------------

``signoff run signoff/xpic.toml --record --out build/signoff/record -j 5``, 15:29 to 17:02 UTC, the main and extra DRC rules::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 560 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  lvs          10 of 10 items passed, 1379 s
   PASS  drc          3 of 3 items passed, 5563 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 15 figures it wrote into ``runs/signoff.csv`` are byte for byte those recorded from r10, so the committed file is r11's record unchanged. The release runs' record check compared with it: 17 of 17 passed.

Against r10
-----------

The netlist (``6_final.v``) and the DEF of r11 are byte for byte those of r10. The GDS has the same size and differs in 1,434 bytes, all inside the date fields of its library and structure header records (BGNLIB, BGNSTR), so the layout is r10's. Every flow figure below is therefore equal; the sign-off figures are read from the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed (no release bars, record)
     - SIGNOFF PASS, 30 passed (release bars, second run)
   * - Setup, func, slow / typ / fast (ns)
     - +0.046 / +2.427 / +2.760
     - +0.046 / +2.427 / +2.760
   * - Hold, func, slow / typ / fast (ns)
     - +0.331 / +0.208 / +0.113
     - +0.331 / +0.208 / +0.113
   * - Setup, shift, slow (ns)
     - +24.9
     - +24.9
   * - IR drop
     - 0.110% (1.31 mV)
     - 0.110% (1.31 mV)
   * - Power (mW)
     - 62.7
     - 62.7
   * - Placed cells, cell area, utilization
     - 58,568, 788,555 um2, 65.7%
     - 58,568, 788,555 um2, 65.7%
   * - DRC
     - 0 (main and extra rules, 5,000 s)
     - 0 (main rules, 1,215 s; the release bars leave the extra rules out above 10,000 cells)
   * - Loop slack, own loop report (ns)
     - +0.323
     - +0.323
   * - clk insertion / register skew / loop register skew, own clock report (ns)
     - 1.771 / 0.327 / 0.108
     - 1.771 / 0.327 / 0.108
   * - make signoff, last line
     - failure of the clock report (no pending rows for own checks then)
     - OPEN on clock_register_skew and loop_register_skew
   * - Hand-off read-back, selftest
     - 16 passed, 12 of 12 caught
     - 16 passed, 12 of 12 caught

The verdicts differ only where the runs differ: r10 was judged without the release bars, so its DRC also ran the kit's extra rules, and the pending list then had no rows for the own checks, so the clock report's two misses ended ``make signoff`` in a failure; in r11 the same two misses stand as listed rows and end it open. The release bars did not count the project's own rows as open: the command printed SIGNOFF PASS with both rows on the list.

Own checks against the pending list
-----------------------------------

``tests/own/verdict.py`` judged the own checks of r11 (``build/signoff/base-own``) with the committed pending list, and with two altered copies, to show each outcome once:

``pending-removed`` is the list without the row ``loop_register_skew``; ``pending-added`` is the list with a row ``clock_insertion_delay`` added, under which the clock report passes. The command was ``python3 tests/own/verdict.py build/signoff/base-own loop-report clock-report scan-flush xstate --pending LIST --signoff-log build/signoff/base.log``::

   == --pending signoff/pending
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: open on clock_register_skew, loop_register_skew
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: OPEN
   exit 0
   == --pending pending-removed
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: FAIL: loop_register_skew failed and is not on the pending list
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: FAIL
   exit 1
   == --pending pending-added
   signoff: sign-off command: SIGNOFF PASS
   signoff: loop-report: pass
   signoff: clock-report: FAIL: row clock_insertion_delay is pending, but clock_insertion_delay passed
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: FAIL
   exit 1

``make verdict-selftest`` (in ``make test``) shows the same outcomes and the rest (a row that names nothing, a failure without a FAIL line, a missing exit code, a failed or missing verdict of the command) on made-up logs.

.. image:: r11_route.png
   :width: 600

.. image:: r11_worst_path.png
   :width: 600

A trial on the tree, not kept
-----------------------------

The clock report's two misses were traced on the final database of r10 (slow arrivals of all 3,468 ``clk`` register pins, counted by cells on the tree path from the port). The 9 earliest registers (1.444 to 1.490 ns) are the only ungated ones that sit one tree level higher than the other 301 ungated registers (1.557 to 1.635 ns). The 18 latest registers (1.768 to 1.771 ns) all hang on one clone of the LMS clock gate (``u_lms/symbol_clk_clone_8``), the only gated branch with nine cells from the port; the 953 registers on branches of eight cells arrive at 1.613 to 1.709 ns and the 2,187 on branches of seven at 1.506 to 1.628 ns. Only 4 registers arrive before 1.471 ns, the bound that a latest arrival of 1.771 ns leaves for 0.3 ns of skew, and without the 18 the skew would be 0.265 ns.

A script that downsized early leaf drivers after the tree (``buf_16`` to ``buf_8``, ``buf_4`` or ``buf_2``) was tried on the tree database of r09/r11 in a scratch session, with placement parasitics. It made both skews worse, from 0.339 to 0.389 ns and from 0.098 to 0.121 ns among the decision registers: the early registers share their leaf nets with buffers of the next level, so their drivers cannot be sized alone, and a smaller leaf driver lightens its parent net, which makes its sibling leaves earlier. The script was not kept. A fix needs buffers inserted for the early registers alone (``insert_buffer -load_pins``) and a shallower branch behind that one gate clone. Trial run r12 (:doc:`r12_clock_trim`) puts in such buffers.
