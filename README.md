# Kogelberg-XPIC

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It aligns the equalized X and Y symbol streams in two deskew SRAMs, cancels cross-polar and post-cursor interference with a 2x2 array of two-tap feedforward filters and a joint decision feedback unit adapted by sign-error LMS, and delivers a 10-bit decision and a 14-bit soft symbol per polarization at one symbol per polarization per cycle of a 140 MHz clock. Two capture SRAMs hold 256 soft symbol pairs for readout over AXI4-Lite. It is built as one flat hard macro `xpic` on IHP SG13G2 with four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs.

![Routed layout, run r10](runs/r10_route.png)

The block is signed off: `make signoff VARIANT=r10` gave SIGNOFF PASS on run r10 (commit f96b50b), with every check of `signoff run signoff/xpic.toml` passing and nothing on the pending list. The project's own checks after it passed too (loop report, scan flush, four-state simulation), except the clock report, which misses the plan's two skew targets listed below, so `make signoff` itself ends in that failure. Run r10 is run r09, built from an empty build folder on this flow, with the ECO and final stages rebuilt after a fix of the ECO's antenna repair. A single `make signoff` from a fresh clone into an empty build folder has not been run on the final commit, so no release is named yet. The views for chip integration (`make handoff`) were built from r10 and read back by their checks.

The RTL is frozen at the content of commit d53bdbb. A later RTL change needs a reason from a report, a review or a failing test, and the commit that makes it records that reason. None was needed after the freeze.

## Targets and results

Figures from the flow are at the slow corner with extracted parasitics scaled to sign-off's maximum RC (x1.12). Figures from sign-off come from `make signoff` (`signoff run signoff/xpic.toml`). Run r10 is run r09 with the antenna repair of the ECO repeated; both were built from an empty build folder on this session's commits (see the run records).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C with 5% OCV and 0.21 ns uncertainty | 7.14 ns, slack >= 0 | +0.046 ns in func at slow (sign-off), +2.427 ns at typ, +2.760 ns at fast | r10, f96b50b | met |
| Hold at every corner, func and shift | slack >= 0 | +0.331 ns at slow, +0.208 ns at typ, +0.113 ns at fast, in func and shift (sign-off) | r10, f96b50b | met |
| Decision loop in one cycle, no added stage or exception | slack >= 0 | +0.323 ns at slow on the final database (loop report), bounding box 309 x 620 um | r10, f96b50b | met |
| Port budgets (inputs 2.9 ns, outputs 3.6 ns, AXI 6.4 ns) | met at every corner | met (sign-off slack, constrained and sdc checks) | r10, f96b50b | met |
| Scan shift at 25 MHz | slack >= 0 | setup +24.9 ns at slow, hold as in func (sign-off) | r10, f96b50b | met |
| Throughput | 2 symbols per cycle | 2.0 (`bench_symbols_per_cycle`) | r10, f96b50b | met |
| Static IR drop | 3% per rail | 0.110% (1.31 mV) at 62.7 mW (sign-off) | r10, f96b50b | met |
| Signals on Metal1 to Metal5 | no signal above Metal5 | routing check passed | r10, f96b50b | met |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS passes, antenna check passes (sign-off) | r10, f96b50b | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no miss (sign-off electrical and clocks) | r10, f96b50b | met |
| RTL against layout | equal | rtl and equiv pass, gate-level bench passes | r10, f96b50b | met |
| Clock insertion delay on `clk` at slow | at most 1.8 ns | 1.771 ns latest register, 1.590 ns mean (clock report) | r10, f96b50b | met |
| Register skew on `clk` at slow, SRAM lead aside | at most 0.3 ns | 0.327 ns (clock report) | r10, f96b50b | open |
| Skew among the loop's decision registers at slow | at most 0.05 ns | 0.108 ns (clock report) | r10, f96b50b | open |
| Cells | about 32,000 placed | 49,122 after synthesis without buffers (FB_TAPS = 1), 58,568 placed | r10, f96b50b | over |
| Outline | fixed at RTL freeze | die 1652.64 x 1183.14 um (1,955,304 um2), core 1592.16 x 1122.66 um, 65.7% routed | r10, f96b50b | met |

Run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Power figure

The power figure is the sign-off power check's own simulation of the testbench run `test=workload` on the final netlist with `clk` at 7.14 ns, averaged over the whole run, because `signoff/xpic.toml` sets no `[power]` window and the testbench writes no activity file. About two thirds of that run is steady traffic of 2,500 symbol pairs at one pair per cycle, and the rest is reset, reload and coefficient read-back with the data path idle, so the figure lies below the power of sustained traffic.

## Open items and known weaknesses

- The clock tree misses two of the plan's targets at slow: 0.327 ns of register skew on `clk` (target 0.3 ns) and 0.108 ns among the 180 decision registers (target 0.05 ns), in r10. The stock tree had 0.541 and 0.138 ns, `-balance_levels` changed nothing, wider buffer spacing alone made the skew worse (0.583 ns), and cloning the clock gates per 32 registers with the loop registers clustered apart gave the present figures. The rest of the skew comes from balancing 161 gated branches against each other. The loop itself has +0.323 ns of slack.
- The loop's cells sit in one cluster, but at the east side of the band (centre at (1465, 578) um against the die centre at (826, 592) um), next to the output registers, not at the die centre that the plan names. The loop meets timing there.
- The SRAM clock pins hang on tree buffers chosen for their arrival, 300 to 577 um away. The router put nine antenna diodes on the `aclk` leaf that feeds both capture SRAM read clocks. Sign-off finds no slew or fanout miss on it.
- `clock_fanout.tcl` names each split clock net after its buffer, and the ECO renames such nets before writing, because Yosys refuses a cell and a net of one name. Changing the tree script would rebuild every stage from the tree on.
- The `scan_en` port gets its port buffer from the resizer after the chains are stitched, not from the stitching script. The placed design passes the port buffer check, the global placement alone does not.
- Mutant 18 (`u_dfe_loop.hot` never reset) survives, because the tool's equivalence proof does not finish. It is equivalent: `hot` and the first-tap row values share one gated clock and one reset, `hot` is read only through `select & value`, and the rows reset to zero, so no row depends on `hot` until the first symbol edge after a reset, at which both versions load the same value.
- The Liberty models of the hand-off carry no on-chip variation and leave out the paths between the clocks, and the GDS has filler cells but no metal density fill (see the integration notes).
- No release is named yet. The release needs one `make signoff` and one `make handoff` from a fresh clone of the release commit into an empty build folder, about 4 hours on this machine with 8 threads.
- The rtl mismatch of runs r05 and r07 (`s_axi_awready` and 474 registers) was not reproduced on this flow. The first tree of r09 showed one real cause of such a mismatch, an SRAM clock pin moved onto a buffer behind a clock gate, which the tree stage now prevents. Whether it caused the old mismatch was not shown.

## Own checks

| Check | Command | Last result |
|---|---|---|
| Floorplan and scan targets (outline, SRAM corners and orientations, keep-outs, pin groups, chains, port buffers, routing layers) | `make -f flow/Makefile check-floorplan STAGE=...` | 0 failures on the placed r09 and the CI placement |
| Loop slack, bounding box, paths from the LMS into the decision registers | `make loop-report` | +0.323 ns, no LMS path, r10 final (fails below 0 ns; seen to fail at 6.5 ns) |
| Clock tree fanout, insertion delay, skew, loop register skew, SRAM clock lead | `make -f flow/Makefile clock-report STAGE=...` | 2 failures on r10 final (skew 0.327 ns, loop register skew 0.108 ns); it failed on the stock tree with 3 |
| SRAM detour: routed length against pin box for SRAM pin nets and nets along the pin edges | `make -f flow/Makefile detour-report STAGE=...` | 1.02 and 1.08, r09 routed |
| Scan shift through every chain on the netlist | `tests/scan/run.sh DB.odb` | 8 passed, r10 final |
| Four-state start-up in Icarus, no control output unknown after reset | `tests/xstate/run.sh` | 13 passed |
| Hand-off views read back by their consumers, Liberty verdicts against the block | `make handoff`, `make handoff-selftest` | 16 views passed on r10, 12 of 12 damaged views caught |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xpic.sv` is the top |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | vectors written by `tests/cases/make_vectors.py` from the reference model, the scan flush, the four-state simulation and the read-back checks of the hand-off views |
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

This is what CI runs (`.ci/run`). From a clean clone of commit 6fa5b3f it passed in 22 minutes with 4 jobs and 4 threads on a loaded machine. It runs the model's self-check, `signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check of the placed design.

`make place` runs the flow through detailed placement with a timing report and the loop report. `make signoff` rebuilds the design from a clean checkout to GDS, with the routed ECO, and runs the whole sign-off, the loop and clock reports, the scan flush and the four-state simulation. Every check runs, and the target fails at the end if any failed. With 8 threads the flow takes about 2 hours 40 minutes and the sign-off about 1 hour 40 minutes on this machine (r09). `make handoff` then writes the views for chip integration into `build/handoff/`. A stage of the flow runs again only when the content of its inputs changes. `VARIANT=NAME` builds and judges a trial in its own folder.
