# Kogelberg-XPIC

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It aligns the equalized X and Y symbol streams in two deskew SRAMs, cancels cross-polar and post-cursor interference with a 2x2 array of two-tap feedforward filters and a joint decision feedback unit adapted by sign-error LMS, and delivers a 10-bit decision and a 14-bit soft symbol per polarization at one symbol per polarization per cycle of a 140 MHz clock. Two capture SRAMs hold 256 soft symbol pairs for readout over AXI4-Lite. It is built as one flat hard macro `xpic` on IHP SG13G2 with four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs.

![Routed layout, run r07](runs/r07_route.png)

The design is not signed off. It has been taken through the whole flow to GDS (run r07: clock tree, routing, one round of routed timing ECO) and the whole sign-off has run on that layout. DRC, LVS, antennas, routing, the power grid and IR drop pass; setup timing at the slow corner, slew and capacitance limits, one clock pin's slew and the rtl comparison are still open. `signoff/pending` lists every open item with its figure.

The RTL is frozen at the content of commit d53bdbb. A later RTL change needs a reason from a report, a review or a failing test, and the commit that makes it records that reason.

## Targets and results

Figures from the flow are at the slow corner with extracted parasitics scaled to sign-off's maximum RC; figures from sign-off come from `signoff run signoff/xpic.toml`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C with 5% OCV | 7.14 ns, slack >= 0 | -0.268 ns at slow in func, 79 of 7,741 endpoints, 7.38 ns in all (sign-off); typ and fast met | r07, 2ad39a3 | open |
| Hold at every corner | slack >= 0 | met at slow, typ and fast in func and shift (sign-off) | r07, 2ad39a3 | met |
| Decision loop in one cycle | slack >= 0 | +0.235 ns at slow after routing (loop report), bounding box 355 x 427 um | r07, 2ad39a3 | met |
| Throughput | 2 symbols per cycle | 2.0 (`bench_symbols_per_cycle`) | bench, d53bdbb RTL | met |
| Cells | about 32,000 placed | 49,122 cells after synthesis without buffers, FB_TAPS = 1 | r05, 1c04f54 | over |
| Outline at 56% utilization, 1.4:1 | from synthesis | die 1652.64 x 1183.14 um, core 1592.16 x 1122.66 um | r05, 1c04f54 | fixed with the RTL freeze |
| Static IR drop | 3% per rail | 0.117% (1.41 mV) at 66.8 mW (sign-off) | r07, 2ad39a3 | met |
| DRC, LVS | clean | 0 DRC violations, LVS passes (sign-off) | r07, 2ad39a3 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 4 SRAM input slews, 11 SRAM output loads, 6 scan ports without port buffer (sign-off) | r07, 2ad39a3 | open |

Run records are in `runs/`, with the table of runs in `runs/index.rst`. The runs r07 and r05 used the flow of the commits named; r07 took its ECO scripts from commit 2ad39a3 and the rest of the flow from 6c1a61d.

## Open items and known weaknesses

- Nets from cells that the placer puts inside the 70 um channels between the SRAMs of a pair must leave through the channel mouth, because `Metal4` cannot cross an SRAM. Neither the placement estimate nor the global router shows these detours. The routed ECO buffers such drivers, which took setup at slow from -1.66 to -0.27 ns in the flow (r07). Soft placement blockages in the channels made placement much worse (r06). The ECO of the current flow also buffers SRAM pins, and a sign-off of only slack, electrical and clocks on it left 5 SRAM output loads over the limit and setup at -0.282 ns (r08); it has not had the whole sign-off.
- The scan chains are stitched onto `scan_in` and `scan_out` after the flow buffers the ports, so six scan ports meet a flop with no port buffer.
- The rtl check of sign-off reports the output `s_axi_awready` and 474 registers as not matching the RTL, while equiv (final against synthesized netlist) and the testbench on the final netlist pass. Synthesis merges the equal registers behind `s_axi_awready` and `s_axi_wready`; the cause of the register mismatches has not been found.
- Three mutants survive the testbench: the return register's clock gate held open (a `FRAME_OFFSET` read then returns a value a few cycles newer, which the specification leaves open), `u_dfe_loop.hot` never reset (no port shows it, because every first-tap row is zero until the first symbol after reset), and the bus request dropped one `aclk` cycle later (the specification gives no cycle count for core accesses).

## Own checks

| Check | Command | Last result |
|---|---|---|
| Floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers) | `make -f flow/Makefile check-floorplan STAGE=...` | 0 failures on the placed r05 and the CI placement |
| Loop slack and bounding box | `make loop-report` | +0.235 ns, r07 routed |
| Clock tree size, fanout, skew, insertion delay, SRAM clock lead | `make -f flow/Makefile clock-report STAGE=...` | 0 failures, r07 routed |
| Scan shift through every chain on the netlist | `tests/scan/run.sh DB.odb` | 8 passed, r05 routed |
| Four-state start-up in Icarus, no control output unknown after reset | `tests/xstate/run.sh` | 13 passed |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xpic.sv` is the top |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | vectors written by `tests/cases/make_vectors.py` from the reference model, the scan flush and the four-state simulation |
| `model/` | bit-exact reference model of the data path, per symbol |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `flow/` | SDC for the modes `func` and `shift`, ORFS settings and the Tcl scripts of each stage |
| `signoff/` | sign-off configuration, open items; `xpic.limits.toml` holds the specification's limits |
| `runs/` | run table and records |

## Tools

The project needs these tools installed on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`). Only SIGNOFF PASS from `signoff run signoff/xpic.toml` counts as signed off.

## Test command

```
make test
```

This is what CI runs (`.ci/run`, 18 minutes with 4 jobs on a loaded machine). It runs the model's self-check, `signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check of the placed design.

`make place` runs the flow through detailed placement with a timing report and the loop report. `make signoff` rebuilds the design from a clean checkout to GDS, with the routed ECO, and runs the whole sign-off, the loop and clock reports, the scan flush and the four-state simulation (hours, outside CI). A stage of the flow runs again only when the content of its inputs changes.
