r05: first routed layout and first full sign-off
================================================

Commit 1c04f54 (the RTL of d53bdbb, with the flow of that commit) was taken from synthesis through routing and GDS with 8 threads, OR_SEED 1. Timing repair after global routing was skipped. The whole sign-off ran on the routed database and GDS, before any ECO (``signoff run``, 100 minutes with 3 jobs).

.. image:: r05_route.png
   :width: 600

Synthesis gave 49,122 cells without buffers (613,269 um2) and the outline of the specification. Placement met the trial target: WNS -0.321 ns, TNS -4.18 ns at slow with ideal clocks, loop slack -0.007 ns, loop bounding box 355 x 427 um. After the clock tree the loop had +0.021 ns, setup -0.513 ns (TNS -1.04 ns) and hold +0.115 ns at slow. Global routing had no overflow, and detailed routing ended with no violation.

Sign-off verdict: SIGNOFF FAIL, 23 checks passed. Failed: rtl, structure, crossings, slack, clocks, electrical, record. Passed among others: drc (0 violations), lvs, routing, antenna, grid, ir (0.12% drop), power (66.3 mW), equiv, gatesim, bench, coverage, mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at slow, typ, fast (func)
     - -2.330, +0.953, +1.951 ns; 215 of 7,741 endpoints miss at slow, 212.7 ns in all
   * - Hold slack at slow, typ, fast (func)
     - -0.190, -0.225, -0.229 ns
   * - Output setup at slow
     - -0.821 ns (``out_y_soft_q[7]``)
   * - Electrical
     - 115 pins over the slew limit at slow (worst 4.06 ns), 34 over 300 fF
   * - Clock slew at typ
     - 291 ps at ``u_dfe_loop/pending_order[5]`` (limit 150), one pin
   * - Clock skew, latency
     - 0.79 ns, 2.39 ns (``clk``, slow)
   * - Placed cells, cell area, utilization
     - 58,727; 790,364 um2; 65.8%
   * - Wire length
     - 2,405,129 um (Metal2 572,446, Metal3 955,199, Metal4 362,424, Metal5 515,060)

Setup at slow is led by the deskew and capture logic::

   u_deskew/fifo_head[3] -> u_deskew/sram_x_wr_addr[0]         -2.33 ns
     u_deskew/_1186_/Y (sg13g2_nand4_1)  0.136 pF  slew 2.42 ns  delay 2.00 ns
   u_ffe/ffe_y_frame -> u_dfe_loop/slice_y_scale[21]
     u_dfe_loop/_05384_/Y (sg13g2_o21ai_1)  0.224 pF  slew 3.33 ns  delay 3.23 ns

.. image:: r05_worst_path.png
   :width: 600

Cause: the global placer put logic inside the 70 um channels between the SRAMs of each pair. ``Metal4`` cannot cross an SRAM, so a net from such a cell to a load north or south of the pair runs out through the channel mouth and back (the red path in the picture), about 1,100 um for a 180 um placement distance. The placement estimate and the global router did not show it, so no stage repaired it. The clock slew miss is the same effect on a clock net into the capture channel.

The shift-mode misses (recovery -6.5 ns, setup -9.9 ns from ``rst_n``) came from the func bound between the clocks, which also applied in shift; the SDC now times those paths at the tester's period (commit f69465b). structure and crossings failed on unlisted unused AXI inputs and a stale crossing entry; both pass since commit e774c1b. The rtl check reports the output ``s_axi_awready`` and 474 registers as not matching the RTL (70 RTL registers and 36 netlist registers without a partner, among them the decision copies and ``u_lms`` registers), while equiv and the gate-level bench pass. Its cause has not been found; ``s_axi_awready`` and ``s_axi_wready`` are equal registers that synthesis may merge.

Decided: repair on the global routes comes back, bounded (r07), and the channel detours are handled first by placement (r06, failed) and then by the routed ECO (r07).
