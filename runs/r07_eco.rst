r07: repair on global routes and the routed ECO, whole sign-off
===============================================================

Run r07 reused the clock-tree database of r05 (same inputs, same stamps) and ran global routing with a bounded repair (commit 6c1a61d), detailed routing, one round of the routed timing ECO (scripts of commit 2ad39a3), fill and GDS, 8 threads, OR_SEED 1. The whole sign-off ran on the result (``signoff run signoff/xpic.toml``, 4 jobs).

.. image:: r07_route.png
   :width: 600

Global routing had no overflow. Its repair (repair_design, then at most 400 setup iterations) ended at WNS -0.819 ns, TNS -81.4 ns on global-route parasitics, against -1.08 and -211 ns for r05 at the same point. Detailed routing ended with no violation.

The ECO reads the slow and fast SPEF of the routed database (extracted in a session of its own, RC scaled by 1.12 and 0.88 as sign-off does), puts a ``sg13g2_buf_8`` after every signal driver with more than 1.0 ns of slew at slow (184 of them, mostly gates inside the SRAM channels), then runs repair_design and setup and hold repair. Only new and resized cells are legalized, 2,335 changed nets are routed again, and fill goes back in.

.. list-table::
   :header-rows: 1

   * - At slow, flow extraction x1.12
     - r05, no ECO
     - r07 before ECO
     - r07 after ECO
   * - Setup WNS, TNS
     - -2.357 ns, -219.0 ns
     - -1.663 ns, -132.0 ns
     - -0.273 ns, -7.9 ns
   * - Hold WNS at slow, at fast
     - -0.234, -0.151 ns
     - -0.190, -0.140 ns
     - +0.361, +0.102 ns
   * - Loop slack
     - not run
     - not run
     - +0.235 ns (loop report, 6_final)

.. image:: r07_worst_path.png
   :width: 600

The worst path after the ECO no longer leaves its neighbourhood. Clock report on the final database: ``clk`` register arrivals 2.181 to 3.033 ns at slow (mean 2.531 ns), 0.816 to 1.154 ns at fast; ``aclk`` 1.188 to 1.253 ns; the 180 loop registers arrive within 2.311 to 2.345 ns on 44 leaf nets.

Sign-off verdict: SIGNOFF FAIL, 25 checks passed (among them drc with 0 violations, lvs, routing, antenna, grid, ir at 0.117%, power at 66.8 mW, equiv, gatesim, crossings, structure, bench, coverage and mutants). Placed cells 59,955, cell area 809,834 um2, utilization 66.8%, clock skew 0.77 ns and latency 2.39 ns on clk at slow. Failed:

::

   slack       setup/func/slow_1p08V_125C: -0.26826 ns, 79 of 7741 endpoints miss, by 7.383 ns in all
   electrical  slew: 4 SRAM inputs, worst u_capture_y/u_macro/A_DIN[12] 0.6711 ns (at most 0.5952)
               capacitance: 11 SRAM outputs, worst u_deskew_y/u_macro/B_DOUT[5] 93.55 fF (at most 64)
               port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[7], scan_out[0], ...
   clocks      slew/func/typ_1p20V_25C: 274 ps (at most 150), u_dfe_loop/pending_order[5]/CLK, 1 of 3756 pins
   rtl         outputs: s_axi_awready; registers: 474 of 3722 next states differ from the RTL
   record      runs/signoff.csv has no row yet

Hold passes at every corner and mode, shift mode passes after the SDC change of f69465b, and structure and crossings pass.

Causes and what followed:

- The SRAM pin misses and the clock pin are the channel effect again: the ECO buffered cell drivers only. It now also buffers SRAM inputs within reach of their slew limit and SRAM outputs with loads more than 200 um away (commit b4423a1).
- The six scan ports without a port buffer were already eight in r05, before any ECO: the chains are stitched onto ``scan_in`` and ``scan_out`` after the flow has buffered the ports. Commit b84a0c2 first blamed the ECO's buffer removal and turned it off; run r08 showed that wrong, and buffer removal is on again.
- A second ECO round with buffering strung eight ``rebuffer`` cells on a feedback tail path and lost 0.8 ns (-1.091 ns); without buffering, and with the SRAM pin buffers, it reached -0.264 ns, TNS -4.5 ns in the flow. One round stays the default.
- Not run on r07: the ECO with the SRAM pin buffers and without buffer removal through sign-off.
