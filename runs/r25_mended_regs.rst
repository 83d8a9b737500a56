r25: first layout of the mended register block
==============================================

Run r25 built the register block with both mends (a write with WSTRB = 0 sends no command to the core, and the bus side decides on ``core_on``) through the flow of release 2.0, at 8 threads into an empty build folder, and signed it off under the release bars with ``make signoff SIGNOFF_ARGS=--release``. The RTL is that of commit 409df3e and the flow that of 6ac6734. Everything but the power goal and the record passed:

::

   FAIL  goals        5 of 6 items passed, 0 s
           fail power_mw: 57.139 (at most 56.4)
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 211, recorded as 303 (within 0.02)
           fail power_mw: 57.139, recorded as 54.953 (within 1.1)
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass

The record fails on the rows of release 2.0, which a record run of the new layout replaces. The excepted endpoints fell by 92 because ``core_alive`` now reaches only the request flag, so the exception on the raw resets through the synchronizer outputs covers 92 fewer endpoints.

Before r25, the crossing check ran on the floorplan database of an earlier form of the mend, in which the view flop sampled the synchronizer's first stage, and failed on it:

::

   fail reset/rst_n: rst_n to u_regs.u_core_alive_sync.rst_n_next: stage 1 of 2 (u_regs.u_core_alive_sync.rst_n_next) must feed one flip-flop of its own clock and nothing else, and feeds u_regs.core_on, u_regs.u_core_alive_sync.released

That build was stopped during placement, and ``core_on`` got a first stage of its own (``core_on_meta``). On the floorplan database of r25 the reset entry, naming it, passed. The same runs on floorplan databases also listed 59 unlisted crossings in ``shift`` (``core_return`` into ``reg_rdata`` and the held registers into the core). The chains are stitched only after global placement, and the crossing check of r25's final database passed all 7 items; the cause of those items on the floorplan database was not looked into further.

Power
-----

The clock group drew 14.92 mW, against 12.72 mW in release 2.0 (run r24); the sequential, combinational and macro groups were within 0.15 mW of r24's (20.60, 13.94 and 7.67 mW). The tree stage's log shows the cause:

::

   clock trim: after 9 moves, register skew 0.452 ns (1.419 to 1.871), loop register skew 0.036 ns (1.782 to 1.818)
   clock trim: after 500 leaves sized up for registers after 1.78 ns, register skew 0.423 ns (1.420 to 1.843), loop register skew 0.036 ns (1.782 to 1.818)

The tree builder's tree of this netlist came out later than r22's, so after the trim's moves most of the leaves still had registers after the trim's bound of 1.78 ns at placement parasitics, and 500 of them took the next size (62 in r22). The latest register moved by 28 ps. Two trials from r25's placed database, at 8 threads, ran the tree stage again with other bounds:

.. list-table::
   :header-rows: 1

   * - Bound (``XPIC_CLOCK_LATEST``)
     - Leaves sized up
     - Latest register at the tree stage
   * - 1.78 ns (r25)
     - 500
     - 1.843 ns
   * - 1.84 ns
     - 81
     - 1.840 ns
   * - none
     - 0
     - 1.871 ns

419 of the 500 leaves gained 3 ps on the latest register. On the final database of r25 the latest register arrived at 1.746 ns, 0.097 ns under the tree stage, and the routed ECO's leaf sizing, bound at 1.76 ns on extracted parasitics, found no register after it. The flow now bounds the tree stage at 1.84 ns (commit 8a8659d), which is 1.8 ns plus the smallest gap between the tree stage and the final database seen so far (0.04 ns, r21), and leaves the routed bound at 1.76 ns. Run r26 builds it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - r24 (release 2.0)
     - r25
   * - Power on ``test=workload``
     - 54.95 mW
     - 57.14 mW
   * - Clock / sequential / combinational / macro
     - 12.72 / 20.49 / 14.07 / 7.67 mW
     - 14.92 / 20.60 / 13.94 / 7.67 mW
   * - Setup at slow, func
     - +0.084 ns
     - +0.026 ns
   * - Hold at fast, func
     - +0.134 ns
     - +0.121 ns
   * - Loop slack at slow (loop report)
     - +0.218 ns
     - +0.283 ns
   * - clk insertion, register skew, decision register skew (clock report)
     - 1.665, 0.202, 0.024 ns
     - 1.746, 0.252, 0.047 ns
   * - Placed cells, cell area
     - 59,427, 770,494 um2
     - 58,835, 774,845 um2
   * - Wire length
     - 2,259,556 um
     - 2,233,846 um
   * - Static IR drop
     - 0.109%
     - 0.111%

The worst setup path at slow runs from the LMS accumulator ``u_lms/g_filter[0].g_tap[1].g_present.g_part[1].value[16]`` into the feedforward product register ``u_ffe/term[292]``, the same kind of path as in r22 and r24 (``r25_worst_path.png``).

.. image:: r25_worst_path.png

Not checked: the hand-off views and the record run were not made for r25, and its power was not split into traffic and idle.
