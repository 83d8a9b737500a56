r22: second candidate of release 2.0, insertion delay
====================================================

Run r22 takes up the three causes of run r21's late clock (see r21): a buffer at the ``clk`` pin (``flow/scripts/clock_port.tcl``), a tree trim that may move any cell on the latest register's clock path one level up, and leaf buffers sized up for registers that still arrive late, at the tree stage after 1.78 ns on placement parasitics (``XPIC_CLOCK_LATEST``) and in the routed timing ECO after 1.76 ns on extracted parasitics (``XPIC_ECO_CLOCK_LATEST``). Everything else is r21's flow. The trials below were judged at the tree stage by the own clock report, with propagated clocks and placement parasitics, each from the placed database of r21's flow built again at 8 threads; the candidate was then built on to GDS at 8 threads (variant ``cand2``) and signed off under the release bars with the commands of ``make signoff``.

Tree-stage trials
-----------------

.. list-table::
   :header-rows: 1

   * - Trial
     - clk insertion / register skew / decision register skew (ns)
     - Verdict
   * - r21's flow, built again (variant ``base``)
     - 1.893 / 0.299 / 0.036
     - reference; 1.853 ns on r21's final database
   * - Buffer at the ``clk`` pin, probed on that tree without any other change
     - latest 1.854, mean 1.726 (before 1.893 and 1.767)
     - 0.04 ns off every register; taken
   * - Tree builder with ``-delay_buffer_derate 0`` and with ``0.5`` (4 threads)
     - not judged
     - stopped: the tree builder inserted the same 35 balancing buffers on ``clk`` as without the option
   * - Tree builder with ``-no_insertion_delay`` (4 threads)
     - latest 2.012, register skew 0.837 before the trim
     - stopped: the gated and ungated branches were no longer balanced
   * - Trim over the whole clock path (variant ``cand``)
     - 1.853 / 0.258 / 0.036
     - the trim moved 8 cells, two of them leaf-level buffers moved ahead of the balancing buffer ``delaybuf_7_clk``; taken
   * - Pin buffer, trim over the whole path and late leaves sized up (variant ``cand2``)
     - 1.791 / 0.251 / 0.036
     - taken: the trim moved 8 cells and sized up 62 leaves (``sg13g2_buf_4`` to ``_8``), and the decision registers arrived at 1.739 to 1.774 ns

Candidate, routed
-----------------

On the extracted parasitics of the routed database, before its ECO, the latest ``clk`` register arrived at 1.670 ns, so the ECO's leaf sizing found no register after 1.76 ns and its lift none before 1.40 ns. The own clock report of the final database gave 1.665 ns, 0.105 ns under the tree stage's figure of the same tree; on r21's tree the two figures had been 1.893 and 1.853 ns.

Sign-off under the release bars (``signoff run signoff/xpic.toml -D variant=cand2 --release -j 8``, by ``make signoff VARIANT=cand2 SIGNOFF_ARGS=--release``), after the record run below had written its rows:

::

   PASS  power        4 of 4 items passed, 328 s
   PASS  drc          3 of 3 items passed, 455 s
   PASS  lvs          10 of 10 items passed, 493 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: loop-report: pass
   signoff: clock-report: pass
   signoff: scan-flush: pass
   signoff: xstate: pass
   signoff: PASS

The record run, ``signoff run signoff/xpic.toml -D variant=cand2 --record --only lock,design,bench,size,placement,routing,power,timing,goals -j 4``, ran beside it on the same build and wrote the 15 rows of ``xpic`` in ``runs/signoff.csv``; the rows of the ECO configuration of release 1.2, which main no longer has, were taken out by hand before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (leaves sized, free pins)
     - r22 (candidate)
   * - Power on ``test=workload`` (mW, sign-off)
     - 54.53
     - 54.95
   * - Clock / sequential / combinational / macro (mW)
     - 12.30 / 20.46 / 14.10 / 7.67
     - 12.72 / 20.49 / 14.07 / 7.67
   * - Internal / switching / leakage (mW)
     - 38.32 / 16.19 / 0.01
     - 38.62 / 16.32 / 0.01
   * - Setup, func, slow / typ / fast (ns, sign-off)
     - +0.034 / +2.228 / +2.596
     - +0.084 / +2.100 / +2.576
   * - Hold, func, slow / typ / fast (ns, sign-off)
     - +0.362 / +0.234 / +0.125
     - +0.359 / +0.246 / +0.134
   * - Setup, shift, slow (ns, sign-off)
     - +23.89
     - +24.13
   * - Loop slack (ns, own loop report)
     - +0.330
     - +0.218
   * - clk insertion / register skew / decision register skew (ns, own clock report)
     - 1.725 / 0.293 / 0.040
     - 1.665 / 0.202 / 0.024
   * - Clock skew, worst clock pin slew at typ (sign-off clocks)
     - not recorded, 74.8 ps
     - 0.215 ns, 76.1 ps
   * - Placed cells, cell area
     - 59,252, 769,322 um2
     - 59,427, 770,494 um2
   * - Wire length
     - 2,247,288 um
     - 2,259,556 um
   * - Static IR drop
     - 0.091% (1.09 mV)
     - 0.109% (1.31 mV)

The clock group draws 0.42 mW more than in r20, which differs by the three steps (the 62 larger leaves, the pin buffer and the trim's moves) and also by its free pins, so the share of each was not measured; the figure stays 1.45 mW under the goal of 56.4 mW. The loop slack fell by 0.112 ns against r20 and by 0.084 ns against r21 (+0.302 ns); the worst loop path was not traced. The worst setup path at slow runs from the LMS accumulator ``u_lms/g_filter[1].g_tap[0].g_present.g_part[1].value[17]`` into the feedforward product register ``u_ffe/term[250]``, the same kind of path as in r17 and r18.

.. image:: r22_worst_path.png
   :width: 600

The LEF that the hand-off's LEF step wrote from the final database was compared with the LEF that the same step wrote from the placed database of commit 65846ab (release 1.2) built at 8 threads: without the lines ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` the two files are equal byte for byte (pins, layers, shapes, outline and obstructions). Of the antenna lines, 85 ``ANTENNAGATEAREA`` values differ, because they give the gate area behind each pin and the port buffers are other cells in the new layout (75 data and bus inputs 0.1807 to 0.1092 um2, ``clk`` 94.46 to 1.45 um2 behind the new pin buffer, ``aclk`` 49.23 to 2.90 um2, ``scan_en`` 0.1807 to 0.2132 um2 behind its own port buffer), and ``rst_n`` and ``test_mode`` gain an ``ANTENNADIFFAREA`` line for the antenna diodes that this layout has on their nets. The LEF of release 1.2 as handed off in run r17 was not at hand; a placed database carries no routing diodes, so the comparison cannot show whether release 1.2's own LEF had those two lines.
