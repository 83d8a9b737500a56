Runs
====

Every run that decided something, newest last. Timing is at the slow corner (setup) unless stated. Figures before the clock tree use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - before 69192c7 (FB_TAPS = 2 RTL)
     - detailed placement
     - -3.69
     - -1647
     - not run
     - not run
     - not run
     - 681,632 (synthesis)
     - :doc:`r01_trial_place`
   * - r02
     - 0d011aa
     - detailed placement
     - -3.32
     - -2290
     - not run
     - not run
     - not run
     - 591,670 (synthesis)
     - :doc:`r02_fb1_place`
   * - r03
     - 4841f23
     - detailed placement
     - -0.543 (func)
     - -54.8 (func)
     - not run
     - not run
     - not run
     - 705,205 (placed)
     - :doc:`r03_retimed_place`
   * - r04
     - 0dd98a9
     - global route
     - -0.498 (func, after the tree)
     - -4.985 (func, after the tree)
     - +0.080
     - 0
     - not run
     - 782,658 (after the tree)
     - :doc:`r04_cts_grt`
   * - r05
     - 1c04f54
     - GDS, sign-off before ECO
     - -2.330 (func, sign-off)
     - 212.7 ns over 215 endpoints (sign-off)
     - -0.229 (fast, sign-off)
     - 0
     - 0
     - 790,364 (routed)
     - :doc:`r05_first_route`
   * - r06
     - 3e57a6b
     - detailed placement (stopped)
     - -4.749 (flow SDC)
     - -1028.6 (flow SDC)
     - not run
     - not run
     - not run
     - not counted
     - :doc:`r06_channel_blockage`
   * - r07
     - 6c1a61d, ECO of 2ad39a3
     - GDS, one ECO round, sign-off
     - -0.268 (func, sign-off)
     - 7.383 ns over 79 endpoints (sign-off)
     - met at every corner (sign-off)
     - 0
     - 0
     - 809,834 (routed)
     - :doc:`r07_eco`
   * - r08
     - r07 routed, ECO of b84a0c2
     - final database, sign-off slack, electrical, clocks only
     - -0.282 (func, sign-off)
     - 11.82 ns over 105 endpoints (sign-off)
     - not run
     - 0
     - not run
     - not counted
     - :doc:`r08_sram_pins`
   * - r09
     - 9383634 to a14273b (see record)
     - GDS, one ECO round, sign-off
     - +0.018 (flow, after the ECO); +0.023 (func, sign-off)
     - 0.000 (flow)
     - +0.115 (fast, flow)
     - 0
     - 0
     - 788,550 (routed, without fill)
     - :doc:`r09_corner_srams`
   * - r10
     - ECO of f96b50b on the route of r09
     - GDS, one ECO round, sign-off
     - +0.041 (flow, after the ECO); +0.046 (func, sign-off)
     - 0.000 (flow)
     - +0.115 (fast, flow)
     - 0
     - 0
     - 788,550 (routed, without fill)
     - :doc:`r10_antenna`

   * - r11
     - 213186c (release 1.0), fresh clone, empty build folder
     - GDS, one ECO round, sign-off under the release bars, hand-off
     - +0.041 (flow, after the ECO); +0.046 (func, sign-off)
     - 0.000 (flow)
     - +0.115 (fast, flow)
     - 0
     - 0
     - 788,550 (routed, without fill)
     - :doc:`r11_release`
   * - r12
     - aeea21f with XPIC_CLOCK_TRIM="0.26 0.02", on the placement of r11
     - GDS, one ECO round, sign-off under the release bars
     - +0.061 (flow, after the ECO); +0.065 (func, sign-off)
     - 0.000 (flow)
     - +0.114 (fast, flow)
     - 0
     - 0
     - 790,353 (routed, without fill)
     - :doc:`r12_clock_trim`
   * - r13
     - b476e42 (tree stage), on the placement of r11
     - tree stage and global route, judged on placement parasitics
     - +0.050 (global route, placement parasitics)
     - 0.000
     - +0.031 (fast)
     - 0
     - not run
     - 1,159,895 with the SRAMs (global route; r11 1,160,011)
     - :doc:`r13_tree`
   * - r14
     - b476e42 (release 1.1), fresh clone, empty build folder
     - GDS, one ECO round, sign-off under the release bars, hand-off, record
     - +0.060 (flow, after the ECO); +0.064 (func, sign-off)
     - 0.000 (flow)
     - +0.113 (fast, flow); +0.111 (fast, sign-off)
     - 0
     - 0
     - 788,199 (sign-off)
     - :doc:`r14_release`
   * - r15
     - da43741 (release 1.1 rebuilt), then 7ed4871 (capture-done ECO) in the same build
     - GDS of both; sign-off of ``xpic_capture_done`` under the release bars, hand-off
     - +0.064 (func, sign-off, both)
     - 0.000
     - +0.111 (fast, sign-off)
     - 0
     - 0
     - 789,620 (``xpic_capture_done``, sign-off)
     - :doc:`r15_capture_done`
   * - r16
     - fe4e671 (release 1.1 and the capture-done ECO, rebuilt on a new machine)
     - GDS of both; function checks of ``xpic_capture_done`` and hand-off of the candidate
     - +0.060 (func, flow's clock report)
     - 0.000
     - +0.109 (fast, flow's clock report)
     - 0
     - not run (router 0 violations)
     - not run (design area 1,174,688 in the flow's report)
     - :doc:`r16_rebuild`
   * - r17
     - 65846ab (release 1.2, fresh clone, empty build folder)
     - GDS of both; SIGNOFF PASS of ``xpic`` and ``xpic_capture_done`` under the release bars, own checks, hand-off
     - +0.064 (func, sign-off, both)
     - 0.000
     - +0.111 (fast, sign-off, both)
     - 0
     - 0
     - 789,621 (``xpic_capture_done``, sign-off); 788,199 (``xpic``)
     - :doc:`r17_release`
   * - r18
     - fc722a7 (release 1.2's RTL, release 1.1's flow)
     - GDS; sign-off under the release bars, SIGNOFF FAIL on the power goal (63.23 mW) and the record, own checks pass
     - +0.020 (func, sign-off)
     - 0.000
     - +0.134 (fast, sign-off)
     - 0
     - 0
     - 792,316 (sign-off)
     - :doc:`r18_baseline`
   * - r19
     - 8d83106 (six tree settings from r18's placement)
     - tree stage of each
     - +0.004 to -0.035 (tree stage)
     - up to -0.103
     - +0.099 (leaves sized, slow)
     - not run
     - not run
     - not run
     - :doc:`r19_clock_sizes`
   * - r20
     - 8d83106 (clock leaves sized, r18's placement)
     - GDS; sign-off under the release bars, SIGNOFF FAIL on the record only, power 54.53 mW, own checks pass
     - +0.034 (func, sign-off)
     - 0.000
     - +0.125 (fast, sign-off)
     - 0
     - 0
     - 769,322 (sign-off)
     - :doc:`r20_clock_lever`
   * - r21
     - 7419fa3 (first candidate of release 2.0)
     - GDS; clock report FAIL on insertion (1.853 ns); sign-off lost with the machine
     - +0.036 (func, flow)
     - not recorded
     - +0.056 (fast, flow)
     - 0
     - not recorded
     - not recorded
     - :doc:`r21_candidate`
   * - r22
     - fd56f3e (pin buffer, trim over the whole path, late leaves)
     - GDS; SIGNOFF PASS under the release bars, power 54.95 mW, own checks pass
     - +0.084 (func, sign-off)
     - 0.000
     - +0.134 (fast, sign-off)
     - 0
     - 0
     - 770,494 (sign-off)
     - :doc:`r22_candidate`
   * - r23
     - fd56f3e (first release run of release 2.0, fresh clone, empty build folder)
     - GDS; SIGNOFF PASS under the release bars, own checks pass; build then removed by two makes at once, no hand-off
     - +0.084 (func, sign-off)
     - 0.000
     - +0.134 (fast, sign-off)
     - 0
     - 0
     - 770,494 (sign-off)
     - :doc:`r23_release_lost`
   * - r24
     - 8928089 (release 2.0, fresh clone, empty build folder)
     - GDS; SIGNOFF PASS under the release bars, power 54.95 mW, own checks pass, hand-off and its selftest pass, record run
     - +0.084 (func, sign-off)
     - 0.000
     - +0.134 (fast, sign-off)
     - 0
     - 0
     - 770,494 (sign-off)
     - :doc:`r24_release`
   * - r25
     - 409df3e (mended register block, flow of 6ac6734)
     - GDS; SIGNOFF FAIL under the release bars on power (57.14 mW, goal at most 56.4 mW) and the record of release 2.0; own checks pass
     - +0.026 (func, sign-off)
     - 0.000
     - +0.121 (fast, sign-off)
     - 0
     - 0
     - 774,845 (sign-off)
     - :doc:`r25_mended_regs`
   * - r26
     - 55df8b0 (release 2.1; built from the flow inputs of 4461bb3, empty build folder)
     - GDS; SIGNOFF PASS under the release bars, power 55.30 mW, own checks pass, hand-off and its selftest pass, record run
     - +0.017 (func, sign-off)
     - 0.000
     - +0.128 (fast, sign-off)
     - 0
     - 0
     - 771,877 (sign-off)
     - :doc:`r26_release`
