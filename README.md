# Kogelberg-XPIC

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It aligns the equalized X and Y symbol streams in two deskew SRAMs, cancels cross-polar and post-cursor interference with a 2x2 array of two-tap feedforward filters and a joint decision feedback unit adapted by sign-error LMS, and delivers a 10-bit decision and a 14-bit soft symbol per polarization at one symbol per polarization per cycle of a 140 MHz clock. Two capture SRAMs hold 256 soft symbol pairs for readout over AXI4-Lite. It is built as one flat hard macro `xpic` on IHP SG13G2 with four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs.

![Routed layout, run r11](runs/r11_route.png)

Release 1.0 is the layout built from commit 213186c in run r11: a fresh clone of that commit, built into an empty build folder by `make signoff` and `make handoff` at 8 threads. Under the release bars (`make signoff SIGNOFF_ARGS=--release`) the sign-off command gave SIGNOFF PASS, 30 checks passed, and the project's own checks end open on two listed rows. The last lines of that `make signoff`, the second one under the release bars (the first ended in FAIL because the own clock report aborted inside OpenROAD, see Open items):

```
SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults
signoff: sign-off command: SIGNOFF PASS
signoff: loop-report: pass
signoff: clock-report: open on clock_register_skew, loop_register_skew
signoff: scan-flush: pass
signoff: xstate: pass
signoff: OPEN
```

So the block is signed off by the command, and two of the specification's clock tree targets stay open in the project's own clock report (rows `clock_register_skew` and `loop_register_skew` of `signoff/pending`, with figures and causes under Open items). `make handoff` built every view from r11 and read each one back (16 passed), and `make handoff-selftest` caught all 12 damaged views. A sign-off run of r11 with `--record` (the command takes it only in a run of its own) wrote the 15 figures of `runs/signoff.csv`, which are equal to those committed from r10. The run record is `runs/r11_release.rst`. Later commits add documents, run records and the tree trim option `XPIC_CLOCK_TRIM` of trial run r12, which is off by default. With it off the flow does what it did at 213186c, but a clone of a later commit builds the stages from the tree on again, because their input files changed; that rebuild has not been run.

The RTL is frozen at the content of commit d53bdbb. A later RTL change needs a reason from a report, a review or a failing test, and the commit that makes it records that reason. None was needed after the freeze.

## Targets and results

Figures from the flow are at the slow corner with extracted parasitics scaled to sign-off's maximum RC (x1.12). Figures from sign-off come from `make signoff` (`signoff run signoff/xpic.toml`) on run r11, the release run, built from commit 213186c in an empty build folder. Its netlist and DEF are byte for byte those of run r10 (see the run record).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C with 5% OCV and 0.21 ns uncertainty | 7.14 ns, slack >= 0 | +0.046 ns in func at slow (sign-off), +2.427 ns at typ, +2.760 ns at fast | r11, 213186c | met |
| Hold at every corner, func and shift | slack >= 0 | +0.331 ns at slow, +0.208 ns at typ, +0.113 ns at fast, in func and shift (sign-off) | r11, 213186c | met |
| Decision loop in one cycle, no added stage or exception | slack >= 0 | +0.323 ns at slow on the final database (loop report), bounding box 309 x 620 um | r11, 213186c | met |
| Port budgets (inputs 2.9 ns, outputs 3.6 ns, AXI 6.4 ns) | met at every corner | met (sign-off slack, constrained and sdc checks) | r11, 213186c | met |
| Scan shift at 25 MHz | slack >= 0 | setup +24.9 ns at slow, hold as in func (sign-off) | r11, 213186c | met |
| Throughput | 2 symbols per cycle | 2.0 (`bench_symbols_per_cycle`) | r11, 213186c | met |
| Static IR drop | 3% per rail | 0.110% (1.31 mV) at 62.7 mW (sign-off) | r11, 213186c | met |
| Signals on Metal1 to Metal5 | no signal above Metal5 | routing check passed | r11, 213186c | met |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS passes, antenna check passes (sign-off) | r11, 213186c | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no miss (sign-off electrical and clocks) | r11, 213186c | met |
| RTL against layout | equal | rtl and equiv pass, gate-level bench passes | r11, 213186c | met |
| Clock insertion delay on `clk` at slow | at most 1.8 ns | 1.771 ns latest register, 1.590 ns mean (clock report) | r11, 213186c | met |
| Register skew on `clk` at slow, SRAM lead aside | at most 0.3 ns | 0.327 ns (clock report) | r11, 213186c | open |
| Skew among the loop's decision registers at slow | at most 0.05 ns | 0.108 ns (clock report) | r11, 213186c | open |
| Cells | about 32,000 placed | 49,122 after synthesis without buffers (FB_TAPS = 1), 58,568 placed | r11, 213186c | over |
| Outline | fixed at RTL freeze | die 1652.64 x 1183.14 um (1,955,304 um2), core 1592.16 x 1122.66 um, 65.7% routed | r11, 213186c | met |

Run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Power figure

The power figure is the sign-off power check's own simulation of the testbench run `test=workload` on the final netlist with `clk` at 7.14 ns, averaged over the whole run, because `signoff/xpic.toml` sets no `[power]` window and the testbench writes no activity file. About two thirds of that run is steady traffic of 2,500 symbol pairs at one pair per cycle, and the rest is reset, reload and coefficient read-back with the data path idle, so the figure lies below the power of sustained traffic.

## Open items and known weaknesses

Each item gives its figure from run r11 and its cause.

- `clock_register_skew` (pending row, own clock report): 0.327 ns of register skew on `clk` at slow, against the specification's 0.3 ns. The stock tree had 0.541 ns, `-balance_levels` changed nothing, wider buffer spacing alone made it worse (0.583 ns), and cloning the clock gates per 32 registers with the loop registers clustered apart gave the present figure (run r09). The spread is set by 18 registers behind one clone of the LMS clock gate, the only gated branch one tree level deeper than the rest (1.768 to 1.771 ns), and by 9 ungated registers one level shallower (from 1.444 ns); without those 18 it would be 0.265 ns. A trial that downsized early leaf drivers made it worse (0.339 to 0.389 ns on the tree database) and was not kept (see the r11 record). Trial run r12 puts a buffer of their own in front of the early registers (`flow/scripts/clock_trim.tcl`, on with `XPIC_CLOCK_TRIM`, off in the release) and met the target there, at 0.267 ns with 1.774 ns of insertion delay; it is not released. Setup and hold pass at every corner with this tree.
- `loop_register_skew` (pending row, own clock report): 0.108 ns among the 180 decision registers at slow, against 0.05 ns. They sit on 32 leaf nets behind their own gate clones, which the tree builder does not balance to each other; the leaf-sizing trial made it 0.121 ns, and the buffers of trial run r12 brought it to 0.066 ns, still over the target, because the buffer sizes step the lift too coarsely. The loop itself has +0.323 ns of slack.
- Cells: the specification estimates about 32,000 placed cells; r11 has 58,568 (49,122 after synthesis without buffers, FB_TAPS = 1). The feedforward array alone is 32 products of 12 by 8 bits, and scan, the clock tree and repair add the rest. The outline was sized from the real count (see the specification, floorplan).
- Mutant 18 (`u_dfe_loop.hot` never reset) survives, because the tool's equivalence proof does not finish. It is argued equivalent, not proven: `hot` and the first-tap row values share one gated clock and one reset, `hot` is read only through `select & value`, and the rows reset to zero, so no row depends on `hot` until the first symbol edge after a reset, at which both versions load the same value.
- The Liberty models of the hand-off carry no on-chip variation (up to 0.27 ns optimistic for input hold at slow and 0.09 ns at fast against the block, r11) and leave out the paths between the clocks (see the integration notes).
- The GDS has filler cells but no metal density fill. No density rule was run on it beyond the sign-off DRC.
- The own clock report crashed once in run r11 (OpenROAD `ORD-2018`, an abort in its threaded arrival search), in the first `make signoff` under the release bars; the verdict counted it as a failure. It ran cleanly in the stages before, twice by hand on the same database and in the second `make signoff`. The cause was not found.
- The SRAM clock pins hang on tree buffers chosen for their arrival, 300 to 577 um away. The router put nine antenna diodes on the `aclk` leaf that feeds both capture SRAM read clocks. Sign-off finds no slew or fanout miss on it.
- `clock_fanout.tcl` names each split clock net after its buffer, and the ECO renames such nets before writing, because Yosys refuses a cell and a net of one name. Changing the tree script would rebuild every stage from the tree on.
- The `scan_en` port gets its port buffer from the resizer after the chains are stitched, not from the stitching script. The placed design passes the port buffer check, the global placement alone does not.
- The rtl mismatch of runs r05 and r07 (`s_axi_awready` and 474 registers) was not reproduced on this flow. The first tree of r09 showed one real cause of such a mismatch, an SRAM clock pin moved onto a buffer behind a clock gate, which the tree stage now prevents and `sram_clock.tcl` now stops on. Whether it caused the old mismatch was not shown.

## Own checks

| Check | Command | Last result |
|---|---|---|
| Floorplan and scan targets (outline, SRAM corners and orientations, keep-outs, pin groups, chains, port buffers, routing layers) | `make -f flow/Makefile check-floorplan STAGE=...` | 0 failures on the placed r09 and the CI placement |
| Loop slack, bounding box, paths from the LMS into the decision registers | `make loop-report` | +0.323 ns, no LMS path, r11 final (fails below 0 ns; seen to fail at 6.5 ns) |
| Clock tree fanout, insertion delay, skew, loop register skew, SRAM clock lead | `make -f flow/Makefile clock-report STAGE=...` | 2 failures on r11 final (`clock_register_skew` 0.327 ns, `loop_register_skew` 0.108 ns), both listed; it failed on the stock tree with 3 |
| SRAM detour: routed length against pin box for SRAM pin nets and nets along the pin edges | `make -f flow/Makefile detour-report STAGE=...` | 1.02 and 1.08, r09 routed |
| Scan shift through every chain on the netlist | `tests/scan/run.sh DB.odb` | 8 passed, r11 final |
| Four-state start-up in Icarus, no control output unknown after reset | `tests/xstate/run.sh` | 13 passed, r11 |
| Verdict of the own checks against the pending list: a listed miss is open, an unlisted miss, a crash or a row under which the check passes fails | `tests/own/verdict.py` (last step of `make signoff`), `make verdict-selftest` | OPEN on r11; the selftest shows all 9 outcomes, and on r11's logs a removed row and an added row each failed (r11 record) |
| Hand-off views read back by their consumers, Liberty verdicts against the block | `make handoff`, `make handoff-selftest` | 16 views passed on r11, 12 of 12 damaged views caught |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xpic.sv` is the top |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/` | vectors written by `tests/cases/make_vectors.py` from the reference model, the scan flush, the four-state simulation, the read-back checks of the hand-off views and the verdict of the own checks |
| `model/` | bit-exact reference model of the data path, per symbol |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `flow/` | SDC for the modes `func` and `shift`, ORFS settings and the Tcl scripts of each stage |
| `signoff/` | sign-off configuration; `pending` lists open items (keys with a colon for the command's checks, keys without for the own checks); `xpic.limits.toml` holds the specification's limits |
| `runs/` | run table and records |

## Tools

The project needs these tools installed on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`). Only SIGNOFF PASS from `signoff run signoff/xpic.toml` counts as signed off.

## Test command

```
make test
```

This is what CI runs (`.ci/run`). From a clean clone of commit 213186c it passed in 15 minutes (`.ci/run` as committed, beside the release flow). It runs the model's self-check, the selftest of the own checks' verdict, `signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check of the placed design.

`make place` runs the flow through detailed placement with a timing report and the loop report. `make signoff` rebuilds the design from a clean checkout to GDS, with the routed ECO, and runs the whole sign-off, the loop and clock reports, the scan flush and the four-state simulation. Every check runs, and `tests/own/verdict.py` then prints the last lines: the command's verdict, each own check as pass, open (with its rows) or FAIL, and the whole. It exits 0 when the whole is pass or open, as the command does. `SIGNOFF_ARGS=--release` applies the release bars and `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`; the command takes only one of the two in a run. In r11, from an empty build folder with 8 threads, the flow took 1 hour 57 minutes, the sign-off under the release bars 20 minutes and the own checks about 10 minutes; a sign-off without the release bars also runs the kit's extra DRC rules and takes about 1 hour 40 minutes. `make handoff` then writes the views for chip integration into `build/handoff/` (about 15 minutes). A stage of the flow runs again only when the content of its inputs changes. `VARIANT=NAME` builds and judges a trial in its own folder.
