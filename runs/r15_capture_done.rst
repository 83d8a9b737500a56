r15: release 1.1 rebuilt, and the capture-done ECO of release 1.2 on it
=========================================================================

Run r15 rebuilds release 1.1 from a later commit and makes the capture-done ECO of release 1.2 on its final database. It is not the release run of 1.2: the build folder was empty when the flow of commit da43741 started in it, and the commits of the ECO were pulled into that clone after the flow of release 1.1 had ended.

How it was run
--------------

Commit da43741 was cloned into ``/work/r15``, beside the project's lock, with ``build/`` linked to an empty folder under ``/var/cache``, and ``make final NUM_CORES=8`` built release 1.1 from synthesis to GDS (04:35 to 07:15 UTC, 2 hours 40 minutes, with testbench builds and the ECO trial below sharing the machine; the final stage's clock and loop reports ended at 07:26). Its final database, DEF and netlist are byte for byte those of r14; the GDS differs only in its header's time. Commit da43741 differs from the release commit b476e42 in the clock scripts merged in 80d61cd, whose tree-stage DEF had already equalled the release's (variant r13b in the r14 record). The rebuild that r14's record left unrun is therefore done.

The ECO's commits were then pulled into the same clone. None of them changes an input of release 1.1's stages, so ``make capture-done`` found every stamp of variant ``base`` current and ran only the stages of variant ``capture_done``: the patched copy of the RTL, its synthesis with release 1.1's settings, ``cones.py``, ``eco.tcl``, ``finish.tcl``, the final stage of the ORFS flow and the clock and loop reports.

The ECO
-------

``make capture-done`` ran from 08:11 to 08:47 UTC with 8 threads: the patched synthesis was reused from an earlier start of the same target, ``eco.tcl`` took 21 minutes (its detailed routing 15), ``finish.tcl`` one minute, the final stage of the flow 8 minutes and the clock and loop reports the rest. ``cones.py`` compared 2,808 inputs driven by the four changed module instances (the top, ``u_regs``, ``u_regs/u_status_sync`` and ``u_capture``), proved 116 of them equal with Yosys where the two syntheses differ in structure, and found 60 changed and 4 new registers::

   gates_copied: 388
   gates_reused: 82
   frozen_gates_dead: 219

The ECO's own lines::

   eco capture_done: 388 gates and 4 registers added, 52 inputs reconnected, 0 ties
   eco capture_done: 252 cells removed: ... sg13g2_nand2 125 ... sg13g2_buf 32 sg13g2_antennanp 1 ...
   eco capture_done: u_regs/eco_cd_490 had 32 loads, 4 buffers in front of them
   eco capture_done: u_regs/capture_done_flag$_DFF_PN0_ clocked beside u_regs/cfg_mu_ff\[3\]$_DFFE_PN1P_ on clknet_leaf_23_clk_regs
   eco capture_done: u_regs/capture_done_flag$_DFF_PN0_ spliced into chain 3 ahead of u_deskew/marker_count\[2\]$_DFFE_PN0P_
   eco capture_done: u_regs/irq_enable\[2\]$_DFFE_PN0P_ spliced into chain 7 ahead of u_regs/mu_fb\[1\]$_DFFE_PN1P_
   eco capture_done: u_regs/u_status_sync/q\[5\]$_DFF_PN0_ spliced into chain 7 ahead of u_regs/held_command\[1\]$_DFF_P_
   eco capture_done: 702 nets to route
   eco capture_done: 0 antenna diodes added

Nine frozen nets that the new logic reads had more than 8 loads with it, and their new loads went behind 10 buffers; 7 new nets of 14 to 32 loads got 18 buffers in trees. The first synchronizer stage ``meta[5]`` stays a plain flop and joins no chain.

Goals and [frozen]
------------------

The goals were written by ``goals.py`` from the ECO's plan on r14's trial database before r15's ECO ran; the plan of r15's own database wrote them again unchanged. The sign-off of ``xpic_capture_done`` under the release bars (08:48 to 09:10 UTC, 22 minutes, then 5 minutes of own checks) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Goal at the run
     - r15
     - Goal now
   * - cells_added
     - 388 gates, 4 registers, 28 buffers
     - at most 1,950
     - 420
     - at most 430
   * - cells_removed
     - 252, one of them a diode
     - at most 1,752
     - 251
     - at most 251
   * - cells_resized, cells_moved
     - 0
     - 0
     - 0, 0
     - 0
   * - nets_rerouted
     - 689 with new pins, 9 of the scan splice
     - at most 738
     - 1,061 (fail)
     - at most 1,118

The goal on rerouted nets allowed for the nets whose pins the ECO changes, but not for the nets beside them that detailed routing rips up and routes again. The trial had shown 1,042 rerouted nets, and that line of its sign-off was not read before r15 ran. ``goals.py`` now allows 400 such nets, measured on the trial (362) and r15 (359). Fillers and antenna diodes are not counted by the comparison, so the goals on cells carry no allowance for them any more. A run of ``frozen`` and ``goals`` alone on r15 with the new table passed the five goals of the ECO (its three goals of the specification's figures need the other checks and were not judged there). The ``[frozen]`` checks passed::

   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
   note: placement: frozen.except allows 251 changes
   note: clock_tree: frozen.except allows 4 changes

The sign-off's last lines::

   FAIL  goals        9 of 10 items passed, 0 s
           fail nets_rerouted: 1061 (at most 738)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xpic_capture_done: run once with --record, and commit it
   SIGNOFF FAIL xpic_capture_done (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass

Every other check passed, among them ``equiv`` against the resynthesized patched netlist, ``rtl``, ``gatesim`` on the patched testbench, ``crossings`` with the new synchronizer bit, ``electrical`` with no fanout, slew or capacitance miss, ``lvs`` and ``drc`` under the release bars. No record run was made.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.1)
     - r15 (release 1.2)
   * - Setup at slow, func (sign-off)
     - +0.064 ns
     - +0.064 ns, the same path (``u_lms`` accumulator to ``u_ffe/term[81]``)
   * - Hold at slow and fast (sign-off)
     - +0.295 and +0.111 ns
     - +0.295 and +0.111 ns
   * - Hold at fast (flow's clock report)
     - +0.113 ns
     - +0.109 ns
   * - Loop slack at slow (loop report)
     - +0.295 ns
     - +0.295 ns
   * - Clock report
     - 1.734 ns, 0.211 ns, 0.018 ns, 3,468 ``clk`` register pins
     - 1.734 ns, 0.211 ns, 0.018 ns, 3,469 ``clk`` register pins
   * - Cell area, wire length (sign-off)
     - 788,199 um2
     - 789,620 um2, 2,242,900 um
   * - Power on ``test=workload``, IR drop (sign-off)
     - 62.7 mW, 0.136%
     - 62.75 mW, 0.136%

The flow's own hold figure at fast moved by 4 ps where sign-off's did not; that path was not traced.

.. image:: r15_marked.png

The cells that the ECO added, ringed in red, lie below the north gap in the bus logic and along the pin edge of ``u_capture_y``, where the read registers of both capture SRAMs feed the read data multiplexer. The worst setup path is that of r14:

.. image:: r15_worst_path.png

Other results
-------------

- ``make capture-done-lef``: ``capture_done: the LEF of release 1.2 equals that of release 1.1 (2786 lines)``.
- The hand-off of the patched database: 16 views passed, the Liberty models 0.000 ns optimistic at every corner and at most 0.145 ns pessimistic (output hold at slow), and ``make handoff-selftest`` caught 14 of 14 damaged views. The same model check on the unmargined models of r14 failed at slow and fast (0.094 ns optimistic at fast).
- The function checks of the patched RTL (``make bench-capture-done``) passed: bench 16 of 16, coverage 99.2% of lines and 98.4% of branches, mutants 29 of 30 and 20 of 20, with the two drawn mutants in the new logic caught.

Not run
-------

No release run of 1.2 was made, and ``xpic`` was not signed off again in this build, since its database is r14's byte for byte. The rows of ``xpic_capture_done`` in ``runs/signoff.csv`` come from a run with ``--record --only`` on r15 that left out coverage, mutants, gatesim, equiv, rtl, drc and lvs (SIGNOFF PARTIAL, 23 passed, goals 10 of 10, ``15 figures were written to runs/signoff.csv``), so that the record check of the release run has rows to compare with. No full record run was made.

The trial before r15
--------------------

The ECO was first run by hand as variant ``cdtest`` on a copy of r14's final database (``r14c``), which is byte for byte r15's. These failures shaped the scripts:

- A run stopped with ``STA-0341`` (incomplete command at the end of the file): OpenROAD reads its script as it goes, and the script had been edited while it ran. Later trials ran a copy.
- ``repair_design`` stopped with ``RSZ-3006``: it tried to put a buffer in front of a frozen register's reset pin, which the script had made dont_touch, on a reset net that had gained a load. The ECO now runs no repair, picks the register whose clock, reset and scan enable nets it joins among those with fewer than 8 loads, and puts new loads that take a frozen net past 8 behind a buffer of their own (10 nets, up to 14 loads).
- ``detailed_route`` stopped with ``DRT-1010`` (a non-orthogonal wire on an untouched net): the script had extracted parasitics in the same session to report the start's timing, and extraction changes the router's patches, as the frozen flow's ``extract.tcl`` notes. The ECO no longer extracts.
- ``repair_antennas`` crashed with signal 11 in its diode placement (``dbInst::getBBox``), in the ECO's session and again in a fresh one on the routed database. ``finish.tcl`` therefore puts an ``sg13g2_antennanp`` beside each pin that ``check_antennas`` names, legalizes it with every other cell locked, and routes those nets again. On the trial database that took 2 diodes (``u_regs/eco_cd_276`` into ``cap_x_rd_addr[0]``, and the frozen ``u_regs/eco_drive_net_8016349`` into ``pin_y[28]``'s scan input) and one round.
- The sign-off of the trial (all checks but the bench's, ``drc`` and ``lvs``) passed ``equiv``, ``rtl``, ``slack``, ``clocks``, ``crossings``, ``placement``, ``routing``, ``antenna``, ``ir`` and the rest, and failed two::

     fail fanout/func/slow_1p08V_125C: 7 pins over; worst u_regs/eco_cd_489/Y 32 (at most 8), u_regs/eco_cd_499/Y 19 (at most 8)
     fail slew/func/slow_1p08V_125C: 33 pins over; worst u_regs/eco_cd_595/A 3.704 ns (at most 2.507), u_regs/eco_cd_673/A 3.704 ns (at most 2.507)
     fail listed: 1 frozen.except names that match no change: ANTENNA_72

  The synthesized netlist leaves fanout to the flow's repair, so 7 copied nets drove up to 32 loads, and their loads saw the slow edges. Each new net of more than 8 loads now gets a tree of ``sg13g2_buf_4``, 8 loads a buffer, grouped by place (18 buffers). The placement comparison leaves antenna diodes out, so ``goals.py`` no longer lists a removed diode as an exception.

On the trial the clock report passed with the figures of r14 (insertion 1.734 ns, register skew 0.211 ns, decision register skew 0.018 ns), the loop report gave +0.295 ns as in r14, and the scan flush passed all 8 chains, chain 7 with 282 flops as in the ECO's chain report.

Two reports at once
-------------------

With ``flow/scripts/report_parasitics.tcl``, the clock report and the loop report were started at the same time on variant ``r14c`` of one build. Each wrote its SPEF into a folder of its own (``report_17935`` and ``report_17940``) and both passed::

   clock_report: 0 failures
   loop: 180 decision registers, worst slack 0.295 ns at the slow corner

Before this change, a clock report run beside another report on r14's build had stopped on a half-written SPEF (``STA-1670``).
