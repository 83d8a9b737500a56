r13: one balanced branch for the decision registers, judged at the tree stage and at global route
=================================================================================================

Run r13 judges the clock tree of release 1.1 before any detailed routing. It ran on the placement of r11 (release 1.0): the results of synthesis, floorplan and placement of r11 were copied into a variant folder of their own, whose stage stamps agree with the inputs, and the tree stage and global routing ran with 8 threads (``make -f flow/Makefile grt VARIANT=r13 NUM_CORES=8``). The figures below are from the own clock report and loop report (``make -f flow/Makefile clock-report loop-report STAGE=... VARIANT=r13``) at the slow corner with placement parasitics, unless stated.

What r11's tree showed
----------------------

The 180 decision registers all lie behind one clock gate, ``u_dfe_loop/u_symbol_gate/u_cell``. On r11's final database (extracted parasitics, slow) they sat behind 8 of its clones, 32 leaf nets in all. Each clone had two buffer levels below it and hung on a leaf of the ``clk`` tree of its own:

.. list-table::
   :header-rows: 1

   * - Clone
     - Arrival at the clone's input (ns)
     - Register arrival (ns)
   * - 33, 35 (leaves 28, 27)
     - 1.015, 1.019
     - 1.528 to 1.533
   * - 39, 32, 36, 38 (leaves 18, 28, 19, 18)
     - 1.015 to 1.030
     - 1.531 to 1.561
   * - 37 (leaf 20)
     - 1.036
     - 1.563 to 1.570
   * - 34 (leaf 26, behind the balancing buffer ``delaybuf_6_clk``)
     - 1.122
     - 1.627 to 1.636

Within a clone the registers spread by 5 ps at most. The spread of 0.108 ns came from the tree above the clones: the leaves that fed them differed by up to 0.02 ns, and one clone hung a level deeper behind a buffer that the tree builder had added to balance it. So the decision registers need one input, not eight.

For the register skew on ``clk`` (0.327 ns in r11) the ends were 9 ungated registers hung directly on leaves of the register tree (1.444 to 1.490 ns) and the 18 registers of ``u_lms/u_symbol_gate/u_cell_clone_8`` (1.768 to 1.771 ns), whose clone hung behind the balancing buffer ``delaybuf_18_clk`` under a leaf that itself hung behind ``delaybuf_24_clk``.

What was built
--------------

A branch built by the tree builder for the registers' net alone would again be balanced against the rest only by the builder's own estimate, which put clone 34 a level deeper, and would again hang on a leaf. So the branch is scripted (``flow/scripts/loop_branch.tcl``, in the tree stage after the tree builder):

- the 8 clones and the 40 buffers and 12 dummy loads behind them are removed, and one clone (the one nearest the registers' centre) moves to that centre;
- behind it, a tree of ``sg13g2_buf_16`` at every level with fanouts 6, 5 and 6 (``XPIC_LOOP_BRANCH``): 1 root, 6 mid buffers, 30 leaves of exactly 6 registers. The groups are cut in halves along their longer side with equal numbers of registers, and each buffer stands at the centre of what it drives;
- the clone is fed from the ungated tree net, within 600 um, that puts the branch's mean arrival nearest the mean of the other ``clk`` registers; the twelve best predictions are timed with a root of ``buf_16`` and ``buf_8``. This moves the whole branch; no leaf is sized on its own.

``flow/scripts/clock_trim.tcl`` then runs by default for the rest of ``clk``: gate clones that are late behind a tree buffer move one level up while their registers stay within 0.26 ns of the latest of the rest, and registers still more than 0.26 ns before the latest get a lift buffer per leaf net (as in trial run r12, but without ``buf_1``).

Attempts
--------

1. The first attempt stopped in the tree stage on the script's own check: ``loop branch: gate u_dfe_loop/u_symbol_gate/u_cell_clone_33 also clocks clkload103``. ``clkload103`` is one of the tree builder's dummy loads (an ``sg13g2_inv_1`` with its output open) on a leaf of the clone. Dummy loads below the clones now go with the branch.
2. The second attempt built the branch: on the old tap of the kept clone (``clknet_leaf_19_clk``) it arrived at 1.915 to 1.944 ns against a mean of 1.735 ns for the other registers, and the tap search moved it to ``clknet_3_6_0_clk`` (driver arrival 0.992 ns, 411 um from the centre) with a ``buf_16`` root: 1.751 to 1.780 ns, mean 1.763 ns. The trim's first step did not fire, because it then required the balancing buffer to feed that clone alone, and the latest clone, ``u_lms/u_symbol_gate/u_cell_clone_21``, shared its leaf with three other clones. Clock report at the tree stage: insertion delay 1.850 ns, register skew 0.224 ns, decision register skew 0.027 ns, setup -0.025 ns, hold at fast +0.031 ns; loop slack +0.068 ns.
3. The third attempt lets the first step move a clone whatever else its buffer feeds. It moved 14 clones one level up, among them clone 8, whose 18 registers went from 1.846 to 1.744 ns, and removed the 3 tree buffers that were left without loads (``delaybuf_18_clk``, ``clkbuf_leaf_25_clk`` and ``delaybuf_8_clk``). It then lifted 9 early registers on 7 leaf nets with 6 ``buf_16`` and 1 ``buf_4``. The tree stage's log::

      loop branch: 180 registers behind 8 clones of u_dfe_loop/u_symbol_gate/u_cell; kept u_dfe_loop/u_symbol_gate/u_cell_clone_36, removed 7 clones, 52 branch buffers and dummy loads, and 0 tree buffers left without loads
      loop branch: level 0, 1 sg13g2_buf_16, 6 loads each
      loop branch: level 1, 6 sg13g2_buf_16, 5 loads each
      loop branch: level 2, 30 sg13g2_buf_16, 6 loads each
      loop branch: tap clknet_3_6_0_clk (driver arrival 0.992 ns, 411 um from the centre), root sg13g2_buf_16
      loop branch: arrival 1.751 to 1.780 ns, skew 0.029 ns, mean 1.763 ns for a target of 1.735 ns
      clock trim: before, register skew 0.343 ns (1.506 to 1.850), loop register skew 0.029 ns (1.751 to 1.780)
      clock trim: after 14 gate moves, register skew 0.325 ns (1.506 to 1.831), loop register skew 0.029 ns (1.751 to 1.780)
      clock trim: after 7 lift buffers, register skew 0.264 ns (1.567 to 1.831), loop register skew 0.029 ns (1.751 to 1.780)

The third attempt is the tree of commit b476e42, which went on to global routing here and is built from an empty folder in the release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - r11 tree stage
     - r13 tree stage
     - r11 global route
     - r13 global route
   * - Insertion delay on ``clk`` (ns)
     - 1.846
     - 1.832
     - 1.846
     - 1.832
   * - Register skew on ``clk`` (ns)
     - 0.339
     - 0.206
     - 0.339
     - 0.206
   * - Decision register skew (ns), leaf nets
     - 0.098, 32
     - 0.027, 30
     - 0.098, 32
     - 0.027, 30
   * - Setup at slow (ns)
     - -0.012
     - -0.025
     - +0.050
     - +0.050
   * - Hold at fast (ns)
     - +0.031
     - +0.031
     - +0.031
     - +0.031
   * - Loop slack (ns)
     - +0.003
     - +0.074
     - +0.192
     - +0.318

Global routing left no overflow (design area with the SRAMs 1,159,895 um2, r11 1,160,011 um2). Both skews had margin at global route (0.206 of 0.3 ns and 0.027 of 0.05 ns), so the release run went on to detailed routing. The insertion delay reads over 1.8 ns on placement parasitics, as in r11, whose 1.846 ns there became 1.771 ns once extracted; it is checked on the routed database of the release run.

The global-route parasitics were tried as the judge at global route on r11's database (``estimate_parasitics -global_routing`` after ``read_guides``), and rejected: they gave an insertion delay of 1.432 ns, register skew 0.265 ns, decision register skew 0.140 ns, setup -0.492 ns and hold -0.225 ns at slow and -0.082 ns at fast, against 1.771, 0.327, 0.108 ns, +0.041 and +0.115 ns once extracted. Placement parasitics came nearer for the clock, so both stages are judged on them.

Side effects seen
-----------------

- The branch's tap is a net of the fourth tree level, and its 411 um of wire to the clone delays that net's other branches by a few picoseconds.
- The SRAM taps differ from r11, because the tree around them changed: ``u_capture_y/u_macro/A_CLK`` now shares ``delaynet_16_clk`` with ``u_capture_x``, 591 um from its pin, and arrives 0.512 ns ahead of the register mean at slow (r11: 0.579 ns; the flow aims at 0.6 ns).
- The same script runs in the release run, whose tree stage repeated these lines.
