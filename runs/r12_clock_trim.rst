r12: trial of a trim of the clk tree toward the skew targets
============================================================

Run r12 is a trial after the release, not a release. It asks whether the two clock tree targets that release 1.0 misses (register skew 0.327 ns against 0.3, and 0.108 ns against 0.05 among the decision registers, run r11) can be met by a script after the tree is built.

The cause, from r11's final database (see the r11 record): 9 ungated registers sit one tree level above the rest, and 18 registers hang on the only gated branch one level deeper. The decision registers spread over 32 leaf nets behind different gate clones. Sizing leaf drivers moved the sibling leaves too and made both skews worse, so ``flow/scripts/clock_trim.tcl`` gives each lift a buffer of its own in front of the registers (``insert_buffer -load_pins``):

- every register that arrives more than 0.26 ns before the latest register gets a buffer per leaf net, sized so that it passes that bound without passing the latest register;
- every leaf net of decision registers gets a buffer, sized to arrive as close as it can below the latest of them, within 0.02 ns.

Both bounds are at slow with placement parasitics, with a margin for the change after routing. The script runs in the tree stage after the SRAM clock taps and before timing repair, only when ``XPIC_CLOCK_TRIM`` names the two bounds. It is off by default, so the release build is unchanged.

How it was run
--------------

The results of synthesis, floorplan and placement of r11 were copied into a new variant folder (their stage stamps agree with the inputs), and ``make -f flow/Makefile final VARIANT=r12 XPIC_CLOCK_TRIM="0.26 0.02" NUM_CORES=8`` ran the tree stage and all later stages (16:21 to 17:49 UTC). The first attempt stopped in the tree stage on a Tcl error (a list shared by the script's procedures, which a hook sourced inside a procedure does not see); it was fixed and the run started again.

At the tree stage the script reported::

   clock trim: before, register skew 0.339 ns (1.506 to 1.846), loop register skew 0.098 ns (1.696 to 1.795)
   clock trim: after 39 buffers, register skew 0.337 ns (1.567 to 1.904), loop register skew 0.051 ns (1.853 to 1.904)

9 early registers on 7 leaf nets got a buffer, and the 32 decision leaves got 4 ``buf_16``, 8 ``buf_4``, 10 ``buf_2`` and 10 ``buf_1``. The estimated register skew stayed at 0.337 ns only because the decision registers became the latest; after routing they are not.

Results on the final database
-----------------------------

The own reports of the final stage, with extracted parasitics (RC x1.12 at slow)::

   clk   slow       3468    1.601    1.507    1.774    0.267
   loop registers: 180, slow arrival 1.685 to 1.751 ns, on 32 leaf nets
   pass  clock_insertion_delay: clk insertion delay at slow 1.774 ns (at most 1.8)
   pass  clock_register_skew: clk register skew at slow 0.267 ns (at most 0.3)
   FAIL  loop_register_skew: loop register skew at slow 0.066 ns (at most 0.05)
   slow: setup 0.061 ns (total 0.000), hold 0.345 ns (total 0.000)
   fast: setup 2.822 ns (total 0.000), hold 0.114 ns (total 0.000)
   loop: 180 decision registers, worst slack 0.297 ns at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (release 1.0)
     - r12 (trim)
   * - Sign-off under the release bars
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed (``signoff run ... -D variant=r12 --release``, 16 minutes)
   * - Setup, func, slow / typ / fast (ns, sign-off)
     - +0.046 / +2.427 / +2.760
     - +0.065 / +2.468 / +2.782
   * - Hold, func, slow / typ / fast (ns, sign-off)
     - +0.331 / +0.208 / +0.113
     - +0.342 / +0.205 / +0.111
   * - Setup, shift, slow (ns)
     - +24.9
     - +24.9
   * - Worst clock pin slew (ps, sign-off)
     - 73.9
     - 123.5
   * - IR drop, power
     - 0.110% (1.31 mV), 62.7 mW
     - 0.110% (1.32 mV), 63.0 mW
   * - Placed cells, cell area, utilization
     - 58,568, 788,555 um2, 65.7%
     - 58,700, 790,353 um2, 65.8%
   * - DRC, LVS, antenna
     - 0, pass, pass
     - 0, pass, pass
   * - clk insertion / register skew (ns, own clock report)
     - 1.771 / 0.327
     - 1.774 / 0.267
   * - Decision registers: arrival, skew (ns)
     - 1.528 to 1.636, 0.108
     - 1.685 to 1.751, 0.066
   * - Loop slack (ns, own loop report)
     - +0.323
     - +0.297

.. image:: r12_route.png
   :width: 600

.. image:: r12_worst_path.png
   :width: 600

What it shows
-------------

The trim added 132 cells (39 trim buffers, the rest from repair and the ECO) and lifted the decision registers by 0.12 to 0.16 ns, which cost the loop 0.026 ns of its slack and raised the worst clock pin slew, from the ``buf_1`` and ``buf_2`` leaves, to 123.5 ps, inside the sign-off limit. The record check passed against r11's ``runs/signoff.csv``; the sign-off's own clock skew figure fell from 0.310 to 0.257 ns.

The register skew target is met (0.267 ns at 0.3) with a register insertion delay of 1.774 ns (1.8 allowed). Among the decision registers the skew fell from 0.108 to 0.066 ns and still misses 0.05 ns: the five buffer sizes step the lift by a few picoseconds to 0.07 ns at a time, and the spread after routing is wider than the 0.051 ns that the script estimated. Finer steps (delay cells between sizes, or a second buffer level only on the earliest leaves) are the next thing to try. The trim is not in release 1.0; turning it on for a release needs a whole run with it and the sign-off under the release bars, as for r11.
