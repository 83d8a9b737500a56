r09: SRAMs in the core corners, cloned clock gates, whole flow from an empty build
===============================================================================

Run r09 built the design from an empty build folder with the committed flow, 8 threads, OR_SEED 1: synthesis (the frozen RTL), the revised floorplan (commit 9383634), placement, the clock tree with cloned clock gates (tree stage inputs of commit bfd5805), global and detailed routing, one round of the routed ECO (ECO stage inputs of commit a14273b), fill and GDS. Each stage ran from the commit that held its inputs at the time, and no stage input changed afterwards, so ``make`` on the final commit finds every stamp current. The tree stage ran three times: the stock tree, the tree with cloned gates, and the same tree with the fanout split and ungated SRAM clock taps, which is the one kept.

.. image:: r09_route.png
   :width: 600

Floorplan
---------

The SRAM pairs no longer face each other across a channel. Each SRAM lies in a corner of the core with its pin edge toward the logic band, so no cell can be placed where its nets must leave around an SRAM. The pins follow the halves of the band (Y above X on the west and east edges), the bus pins enter the north gap and the scan ports the south gap. The outline is the fixed one of the RTL freeze. The floorplan check passed with 0 failures on the placed design.

.. image:: r09_place.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - At slow
     - r05 (channels)
     - r09 (corners)
   * - Placement, setup WNS and TNS (ideal clocks)
     - -0.321 ns, -4.18 ns
     - -0.097 ns, -0.368 ns
   * - Loop slack after placement
     - -0.007 ns
     - +0.125 ns
   * - Loop bounding box
     - 355 x 427 um
     - 309 x 620 um at (1310.9 268.4)
   * - After the tree, setup WNS (flow)
     - -0.513 ns
     - -0.012 ns, TNS -0.023 ns
   * - Global route repair, start and end
     - -1.08 ns to -0.819 ns (r07)
     - -0.806 ns to -0.335 ns, TNS -20.7 ns
   * - Routed, before the ECO (extraction x1.12)
     - -2.357 ns, TNS -219.0 ns
     - -0.142 ns, TNS -0.166 ns
   * - After one ECO round (extraction x1.12)
     - -0.273 ns (r07)
     - +0.018 ns; hold +0.334 ns at slow, +0.115 ns at fast
   * - Loop slack on the final database
     - +0.235 ns (r07)
     - +0.323 ns

The detour of the channel layout is gone. The detour report compares each net's length with its pin bounding box::

   detour: lengths from the detailed routes of 5_route, 142 nets without wires left out
   sram pin nets                                1327 nets, pin boxes     80749 um, length     82219 um, ratio 1.02
   nets of cells within 30 um of a pin edge     1925 nets, pin boxes    156810 um, length    168785 um, ratio 1.08

Global routing had no overflow, with Metal2 at 49.8% and Metal3 at 52.4% of their resources. Detailed routing ended with no violation after two rounds of antenna repair.

Clock tree
----------

The stock tree on this placement had its latest register at 2.793 ns and 0.541 ns of register skew on ``clk`` at slow. The clock gates of the symbol enable each had hundreds of registers (774 in the loop unit, 620 in the feedforward unit, 604 in the LMS), so each built a deep tree of its own behind the gate, and the tree builder delayed every other branch to match. The per-gate arrivals showed it: the 18-register LMS accumulator gates arrived latest (up to 2.79 ns) and the big gated branches earliest (2.25 ns), and the worst setup path ran from a late LMS accumulator into an early feedforward product.

Trial trees from the same placement, without timing repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - Latest
     - Skew
     - Loop registers
   * - stock, buffers 100 um apart
     - 2.525 ns
     - 2.806 ns
     - 0.564 ns
     - 0.138 ns
   * - with -balance_levels
     - 2.525 ns
     - 2.806 ns
     - 0.564 ns
     - 0.138 ns
   * - buffers 300 um apart
     - 2.045 ns
     - 2.393 ns
     - 0.583 ns
     - 0.175 ns
   * - gates cloned per 64 registers, 200 um
     - 1.896 ns
     - 2.048 ns
     - 0.425 ns
     - 0.173 ns
   * - gates cloned per 32 registers, 300 um, loop registers clustered apart
     - 1.735 ns
     - 1.833 ns
     - 0.327 ns
     - 0.098 ns

The last one is the flow's (``clone_gates.tcl`` before the tree, ``CTS_BUF_DISTANCE = 300``). It added 112 clock gate clones. With buffers 300 um apart the tree builder left one net with 16 loads (``clknet_0_aclk_regs``), which ``clock_fanout.tcl`` now splits after the tree. The first tree with clones also showed that ``sram_clock.tcl`` could hang an SRAM clock pin on a buffer behind a clock gate; taps must now reach the clock port through buffers only.

The root buffer of ``clk`` (``clkbuf_0_clk``) lies at (883, 601) um, near the centre of the band at (826, 592) um, so the trunk from the west pin reaches the centre before the tree branches (read from the final database of r10).

Clock report on the final database (extraction x1.12)::

   clk   slow       3468    1.590    1.444    1.771    0.327
   aclk  slow        288    1.384    1.335    1.426    0.090
   loop registers: 180, slow arrival 1.528 to 1.636 ns, on 32 leaf nets
   FAIL  clock nets with more than 8 loads: 1 {clknet_1_0__leaf_aclk (12)}
   pass  clk insertion delay at slow 1.771 ns (at most 1.8)
   FAIL  clk register skew at slow 0.327 ns (at most 0.3)
   FAIL  loop register skew at slow 0.108 ns (at most 0.05)

The net over the fanout count is the ``aclk`` leaf that the two capture SRAM read clocks hang on. It drives the two SRAMs and one clock gate, and the report also counted the nine antenna diodes that the router added for the 380 and 577 um wires to the SRAM clock pins. Sign-off counts diodes as capacitance and not as fanout, and the clock report now does the same (largest fanout 8). The register skew and the loop register skew still miss the plan's targets.

ECO
---

The routed database before the ECO read -0.142 ns of setup at slow on two endpoints and +0.001 ns of hold at fast. The ECO buffered 94 drivers with more than 1.0 ns of slew and 212 SRAM pins, resized one cell for setup and added 413 hold buffers to reach its 0.15 ns hold margin, then routed 1,224 nets again without violation.

.. image:: r09_worst_path.png
   :width: 600

The worst setup path after the ECO (+0.018 ns in the flow) runs from the X deskew pair register ``u_deskew/pair_x_q[43]`` to the feedforward product ``u_ffe/term[165]``, inside the lower half of the band.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran the whole sign-off (10 jobs, 1 hour 40 minutes, DRC alone 89 minutes) and then the project's own checks::

   SIGNOFF FAIL xpic (not signed off): 24 passed; failed: rtl, antenna, slack, clocks, electrical, record
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net16456 on Metal3 at u_ffe/u_symbol_gate/u_cell_clone_2/GATE (ratio 208.81, at most 200.00)
   PASS  drc          3 of 3 items passed, 5344 s

Apart from the antenna net, every failure was a row of the pending list whose item now passes: setup at slow, the SRAM pin slews and loads, the scan port buffers, the clock pin slew, the rtl comparison and the record. They were taken off the list. The record wrote its first row to ``runs/signoff.csv``. The scan flush passed on all 8 chains, the four-state simulation passed 13 of 13, the loop report passed, and the clock report failed on the two skew targets.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r07
     - r09
   * - Setup at slow, typ, fast (func)
     - -0.268, +2.050, +2.439 ns
     - +0.023, +2.427, +2.760 ns
   * - Hold at slow, typ, fast (func and shift)
     - +0.329, +0.157, +0.073 ns
     - +0.331, +0.208, +0.113 ns
   * - Setup at slow (shift)
     - +23.6 ns
     - +24.9 ns
   * - Clock latency and skew (sign-off's own figures)
     - 2.39 ns, 0.77 ns
     - 1.50 ns, 0.31 ns
   * - Placed cells, cell area, utilization
     - 59,955, 809,834 um2, 66.8%
     - 58,567, 788,549 um2, 65.7%
   * - Power, IR drop
     - 66.8 mW, 0.117% (1.41 mV)
     - 62.7 mW, 0.110% (1.31 mV)
   * - DRC, LVS
     - 0, pass
     - 0, pass

Not run or not checked here: the delay-oriented synthesis mapping (the worst paths after the floorplan change are not set by logic depth), and the stricter antenna deck on the GDS.
