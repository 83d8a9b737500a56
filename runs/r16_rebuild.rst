r16: release 1.1 and the capture-done ECO rebuilt on a new machine
===================================================================

Run r16 rebuilds the layout of r15 on a new machine, whose build folders started empty, so that the hand-off and the function checks of the release 1.2 candidate have a patched database to run on. It is not a release run: it builds commit fe4e671, which differs from r15's build only in the Makefile's sign-off folder names, and the candidate's bench and hand-off changes were run on it afterwards.

How it was run
--------------

Commit fe4e671 was checked out in a worktree beside the project's lock, with ``build/`` linked to an empty folder under ``/var/cache``, and ``make capture-done NUM_CORES=8`` built release 1.1 from synthesis to GDS (11:29 to 12:45 UTC, 1 hour 16 minutes with its clock and loop reports) and then the ECO of release 1.2 on its final database (12:45 to 13:01 UTC). Detailed routing of release 1.1 took 22 minutes (``5_2_route``, 709% CPU), against about half of r15's 2 hours 40 minutes for the whole flow: the new machine is about twice as fast, and r15 shared its machine with testbench builds.

Against r15
-----------

r15's build folder was lost with its machine, and no checksum of its files was kept, so r16 could not be compared with r14 or r15 byte for byte. Every figure that both runs report is equal. The ECO's own lines are r15's::

   eco capture_done: 388 gates and 4 registers added, 52 inputs reconnected, 0 ties
   eco capture_done: u_regs/capture_done_flag$_DFF_PN0_ clocked beside u_regs/cfg_mu_ff\[3\]$_DFFE_PN1P_ on clknet_leaf_23_clk_regs
   eco capture_done: u_regs/capture_done_flag$_DFF_PN0_ spliced into chain 3 ahead of u_deskew/marker_count\[2\]$_DFFE_PN0P_
   eco capture_done: 702 nets to route

The final stage's clock and loop reports of both variants::

   base:         slow: setup 0.060 ns (total 0.000), hold 0.298 ns (total 0.000)
                 fast: setup 2.816 ns (total 0.000), hold 0.113 ns (total 0.000)
   capture_done: fast: setup 2.816 ns (total 0.000), hold 0.109 ns (total 0.000)
   pass  clock_insertion_delay: clk insertion delay at slow 1.734 ns (at most 1.8)
   pass  clock_register_skew: clk register skew at slow 0.211 ns (at most 0.3)
   pass  loop_register_skew: loop register skew at slow 0.018 ns (at most 0.05)
   loop: 180 decision registers, worst slack 0.295 ns at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - ECO: gates and registers added, cells removed, nets to route
     - 388 and 4, 252, 702
     - 388 and 4, 252, 702
   * - Clock report of the patched database: insertion, register skew, decision register skew
     - 1.734, 0.211, 0.018 ns
     - 1.734, 0.211, 0.018 ns
   * - Flow's hold at fast, release 1.1 and patched
     - 0.113 and 0.109 ns
     - 0.113 and 0.109 ns
   * - Loop slack at slow, bounding box
     - +0.295 ns, 309 x 620 um
     - +0.295 ns, 309 x 620 um
   * - ``clk`` register pins in the clock report, release 1.1 and patched
     - 3,468 and 3,469
     - 3,468 and 3,469

The checksums of r16's final files, for the release run to compare with:

.. list-table::
   :header-rows: 1

   * - File
     - ``base`` (release 1.1)
     - ``capture_done`` (release 1.2)
   * - ``6_final.odb``
     - ``657296b3bbce9aa5...``
     - ``47bae4a3e428ef35...``
   * - ``6_final.def``
     - ``51498e5130d98902...``
     - ``7ee53302dbaaa2d7...``
   * - ``6_final.v``
     - ``8281b919faa85fce...``
     - ``998035601f651126...``

The prefixes are of SHA-256 sums (``sha256sum``).

.. image:: r16_marked.png

The cells that the ECO added, ringed in red, lie where r15 placed them.

What ran on it
--------------

- The sign-off's function checks of ``xpic_capture_done`` with the candidate's bench (``signoff run signoff/xpic_capture_done.toml --only lock,design,bench,coverage,mutants,gatesim,equiv,rtl``): SIGNOFF PARTIAL, 8 passed (bench 16 of 16, equiv 6 of 6, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, rtl 7 of 7), in 6 minutes 20 seconds.
- The hand-off of the patched database with the models margined over the range of drivers: ``make -f flow/Makefile handoff-views handoff-check VARIANT=capture_done`` passed 16 of 16 in 10 minutes 34 seconds, and ``make handoff-selftest`` caught 15 of 15 damaged views. The integration notes give its figures.

Not run
-------

No sign-off of the layout was run on r16: no ``signoff run`` of ``xpic`` or of the layout checks of ``xpic_capture_done``, no scan flush and no four-state simulation. Its figures of timing, power, DRC and LVS are those of r15 only as far as the equal reports above suggest.
