# Kogelberg-XPIC

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It aligns the equalized X and Y symbol streams in two deskew SRAMs, cancels cross-polar and post-cursor interference with a 2x2 array of two-tap feedforward filters and a joint decision feedback unit adapted by sign-error LMS, and delivers a 10-bit decision and a 14-bit soft symbol per polarization at one symbol per polarization per cycle of a 140 MHz clock. Two capture SRAMs hold 256 soft symbol pairs for readout over AXI4-Lite, and an interrupt is raised at the end of every capture (IRQ_STATUS bit 2, CAPTURE_DONE). It is built as one flat hard macro `xpic` on IHP SG13G2 with four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs.

![Layout of release 2.1 with its worst setup path at slow, run r26](runs/r26_worst_path.png)

Release 2.1 is the layout built from the RTL in `rtl/` by the flow of commit 55df8b0 in run r26, in an empty build folder (the flow's inputs are those of commit 4461bb3, on which it was built). It has release 2.0's function with two faults of the register block mended: a write with WSTRB = 0 to CTRL, MU, QAM, DESKEW_X or DESKEW_Y no longer reaches the core, and the bus side no longer takes the core reset's asynchronous assertion as data. The sign-off command gave SIGNOFF PASS for `xpic` under the release bars, its power goal met with 55.30 mW against at most 56.4 mW, every own check passed, and nothing is pending, so release 2.1 is signed off. The flow builds one design, `xpic`, signed off by `signoff/xpic.toml`. The interface specification gives the capture-done interrupt at the ports (section "Capture-done interrupt"), including the colliding requests and what software of release 1.1 sees, and the specification gives its implementation (sections "Capture" and "Capture done").

The RTL was frozen at the content of commit d53bdbb. A later RTL change needs a reason from a report, a review or a failing test, and the commit that makes it records that reason. The first such change is the capture-done interrupt in commit fc722a7, whose reason is release 1.2 itself. The same commit put release 1.2's testbench into `tb/` and took in the lock, which now holds the capture monitor, the workload's files and the limits with release 2.0's power goal (`power_mw` at most 56.4 mW); the testbench left the lock when the run of release 2.1 was added to it. Release 2.0 changed no RTL. Release 2.1 mends two faults of the register block, whose reasons are the testbench run `axi_errors,wstrb_zero` and the own check `make rdc-check`, both failing on release 2.0's RTL.

## Releases

| Release | Commit | Run | Sign-off command (release bars) | Own checks | Signed off |
|---|---|---|---|---|---|
| 1.0 | 213186c | r11 | SIGNOFF PASS, 30 passed | open: `clock_register_skew` 0.327 ns, `loop_register_skew` 0.108 ns (targets 0.3 and 0.05 ns) | no, two clock tree targets open |
| 1.1 | b476e42 | r14 | SIGNOFF PASS xpic: 30 passed | pass, pending list empty | yes |
| 1.2 | 65846ab | r17 | SIGNOFF PASS xpic: 30 passed; SIGNOFF PASS xpic_capture_done: 31 passed | pass on both databases, pending list empty | yes |
| 2.0 | 8928089 | r24 | SIGNOFF PASS xpic: 30 passed, power 54.95 mW | pass, pending list empty | yes |
| 2.1 | 55df8b0 | r26 | SIGNOFF PASS xpic: 30 passed, power 55.30 mW | pass, pending list empty | yes |

Each release is built from its commit: clone the repository, check out the commit, link `build/` to an empty folder, and run `make signoff SIGNOFF_ARGS=--release` and then `make handoff`. Release 1.0's flow has no decision register branch and no tree trim, and its `signoff/pending` lists the two open rows. Release 1.2 is release 1.1's layout with the capture-done interrupt made as a functional ECO on its routed database (configuration `xpic_capture_done` of commit 65846ab). The sign-off of releases 1.2, 1.1 and 1.0 stands on runs r17, r14 and r11, against the limits of their time. Beside today's lock, which holds release 2.0's power goal, their sign-off from their commits fails the lock check, while their views still build. Releases 2.0 and 2.1 were built in an empty build folder, release 2.0 from a fresh clone and release 2.1 in the working copy with every input of the flow committed.

### Release 2.1

Release 2.1 mends two faults of release 2.0's register block and is laid out again from RTL by release 2.0's flow with two changes. Its pins come from the same pin table. What changed against release 2.0:

- A write with WSTRB = 0 to CTRL, MU, QAM, DESKEW_X or DESKEW_Y sends no command to the core. In release 2.0 such a write flushed the deskew buffers and discarded again (pairs lost without a flag), made the orders pending, or gave the core FREEZE and the step sizes that the bus side held after a bus reset alone. The run `axi_errors,wstrb_zero` of the testbench shows both cases at the ports and fails on release 2.0's RTL.
- Every decision of the bus side takes `core_on`, a register without a clear behind a first stage of its own, which falls at the first `aclk` edge after `rst_n` falls. The synchronizer's output, which `rst_n` clears at once, only clears the request flag. In release 2.0 that output reached 26 `aclk` registers through cones of different depth, so a core reset just before an edge could split them and leave an access without a response. The request flag is raised in every cycle in which the bus side waits for the acknowledge, since `core_on` may rise an edge before the request may. `make rdc-check` lists every such register, and fails on release 2.0's RTL (specification, Clocks, resets and modes).
- The tree trim sizes up leaves for registers after 1.84 ns at the tree stage, not 1.78 ns: on the new netlist the old bound sized 500 leaves for 28 ps on the latest register and put the power at 57.14 mW (run r25).
- The routed timing ECO runs two rounds, the second on the extraction of the first: after one round sign-off read -0.020 ns of setup at slow on two endpoints (run r26).

| Check on release 2.1 (r26) | Result |
|---|---|
| `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 passed; goals 6 of 6 (power 55.30 mW), record 17 of 17 against the record run's rows |
| Own checks | loop report pass (+0.150 ns), clock report pass (insertion 1.764 ns, register skew 0.268 ns, decision register skew 0.029 ns), scan flush pass (8 chains), four-state simulation pass (13), core reset check pass |
| Hand-off | `make handoff`: 16 views passed, Liberty models 0.000 ns optimistic at every corner and driver point; `make handoff-selftest`: 15 of 15 damaged views caught. The LEF was not compared with release 2.0's, whose build is gone |
| Record run | `make signoff SIGNOFF_ARGS=--record SIGNOFF_TAG=-record`: SIGNOFF PASS, 29 passed, the kit's extra DRC rules among them (drc 3 of 3), own checks pass; its 15 figures are the rows of `runs/signoff.csv` |

| Figure (sign-off unless named) | r24 (release 2.0) | r26 (release 2.1) |
|---|---|---|
| Power on `test=workload` | 54.95 mW | 55.30 mW |
| Clock / sequential / combinational / macro | 12.72 / 20.49 / 14.07 / 7.67 mW | 13.05 / 20.57 / 14.01 / 7.67 mW |
| Setup at slow, func | +0.084 ns | +0.017 ns |
| Hold at slow, typ and fast, func | +0.359, +0.246, +0.134 ns | +0.377, +0.247, +0.128 ns |
| Loop slack at slow (loop report) | +0.218 ns | +0.150 ns |
| clk insertion, register skew, decision register skew (clock report) | 1.665, 0.202, 0.024 ns | 1.764, 0.268, 0.029 ns |
| Placed cells, cell area | 59,427, 770,494 um2 | 58,972, 771,877 um2 |
| Wire length | 2,259,556 um | 2,235,360 um |
| Static IR drop | 0.109% (1.31 mV) | 0.110% (1.33 mV) |

The record of the release run is `runs/r26_release.rst`, and that of the first layout of the mended RTL `runs/r25_mended_regs.rst`.

### Release 2.0

Release 2.0 is a new layout of release 1.2's function, built from RTL, in the outline of releases 1.0 to 1.2 and with their pins, drawing 12.4% less power than release 1.2 on the locked workload. What changed against release 1.2:

- The block is built from RTL through the whole flow, with no ECO configuration. Its pins are placed from the pin table `flow/pins.txt`, written from the placement of release 1.2's commit, so each pin keeps its position, layer and shape.
- The clock tree's leaf buffers, which the tree builder made `sg13g2_buf_16`, take the smallest of `sg13g2_buf_4`, `_8` and `_16` that keeps their output slew within 0.10 ns at slow (`flow/scripts/clock_sizes.tcl`). This is the one power lever taken: 8.71 mW at sign-off in its routed trial (run r20). The specification's section Power gives the baseline's breakdown, the part that no lever reaches and the levers ranked.
- A buffer stands at the `clk` pin, the tree trim may move any cell on the latest register's clock path one level up, and the leaves of registers that still arrive late take the next size, at the tree stage and in the routed timing ECO. These three steps took the insertion delay from 1.853 ns in the first candidate (run r21) to 1.665 ns (run r22) and the clock group draws 0.42 mW more than in the routed trial r20, which had none of them and placed its pins freely (specification, Clock tree and power grid).
- The routed timing ECO lifts registers that arrive more than 0.27 ns before the latest (`flow/scripts/eco_lift.tcl`); in release 2.0 it found none.
- `scan_en` gets its own port buffer from the chain stitching.
- Each make of the flow takes a lock on the build folder, since two at once on one build removed the build of the first release run, r23 (commit fd56f3e), after its SIGNOFF PASS and before its hand-off (`runs/r23_release_lost.rst`). The release run was made again as r24.

| Check on release 2.0 (r24) | Result |
|---|---|
| `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS, 30 passed; goals 6 of 6 (power 54.95 mW), record 17 of 17 against r22's rows |
| Own checks | loop report pass (+0.218 ns), clock report pass (insertion 1.665 ns, register skew 0.202 ns, decision register skew 0.024 ns), scan flush pass (8 chains), four-state simulation pass (13) |
| LEF | pins, layers, shapes, outline and obstructions equal to those of a LEF written from the placed database of commit 65846ab; 87 antenna lines differ (r22 record) |
| Hand-off | `make handoff`: 16 views passed in 8 minutes 22 seconds, Liberty models 0.000 ns optimistic at every corner and driver point; `make handoff-selftest`: 15 of 15 damaged views caught; the LEF equals r22's byte for byte |
| Record run | `make signoff SIGNOFF_ARGS=--record SIGNOFF_TAG=-record`: SIGNOFF PASS, 29 passed, the kit's extra DRC rules among them (drc 3 of 3); its 15 figures in `runs/signoff.csv` equal r22's rows byte for byte |

| Figure (sign-off unless named) | r17 (release 1.2) | r24 (release 2.0) |
|---|---|---|
| Power on `test=workload` | 62.75 mW | 54.95 mW (-12.4%) |
| Clock / sequential / combinational / macro | not recorded in r17; r18, release 1.2's RTL through release 1.1's flow: 20.99 / 20.55 / 14.02 / 7.67 mW | 12.72 / 20.49 / 14.07 / 7.67 mW |
| Internal / switching / leakage | not recorded in r17; r18: 45.70 / 17.52 / 0.01 mW | 38.62 / 16.32 / 0.01 mW |
| Placed cells, cell area | 58,707, 789,621 um2 | 59,427, 770,494 um2 |
| Wire length | 2,242,874 um | 2,259,556 um |
| Setup at slow, func | +0.064 ns | +0.084 ns |
| Setup at slow, shift | +22.23 ns | +24.13 ns |
| Hold at slow, typ and fast, func | +0.295, +0.204, +0.111 ns | +0.359, +0.246, +0.134 ns |
| Loop slack at slow (loop report) | +0.295 ns | +0.218 ns |
| clk insertion, register skew, decision register skew (clock report) | 1.734, 0.211, 0.018 ns | 1.665, 0.202, 0.024 ns |
| Clock skew, worst clock pin slew at typ (sign-off clocks) | 0.203 ns, 43.1 ps | 0.215 ns, 76.1 ps |
| Static IR drop | 0.136% (1.63 mV) | 0.109% (1.31 mV) |

Run r17's sign-off report is not kept, so its power by group cannot be given; run r18, the same RTL through release 1.1's flow, is the nearest. The record of the release run is `runs/r24_release.rst`.

### Release 1.2

Release 1.2's LEF, pins and outline are those of release 1.1, and so are its placement and clock tree but for the 251 cells that the ECO removed and the 4 registers that it added. In run r17 a fresh clone of 65846ab was built into an empty build folder at 8 threads in 2 hours 1 minute. The sign-off command gave SIGNOFF PASS for both of its configurations, `xpic` (release 1.1, 30 passed) and `xpic_capture_done` (release 1.2, 31 passed), every own check passed on both databases, and nothing was pending (`runs/r17_release.rst`). Run r15 (`runs/r15_capture_done.rst`) made the ECO on a rebuild of release 1.1, and run r16 (`runs/r16_rebuild.rst`) built the same layout again on a new machine; r17's final databases are byte for byte r16's.

## Targets and results

Figures from the flow are at the slow corner with extracted parasitics scaled to sign-off's maximum RC (x1.12). Figures from sign-off come from release 2.1's sign-off (`make signoff SIGNOFF_ARGS=--release` of commit 55df8b0) under the release bars on run r26, built in an empty build folder.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C with 5% OCV and 0.21 ns uncertainty | 7.14 ns, slack >= 0 | +0.017 ns in func at slow (sign-off), +2.517 ns at typ, +2.831 ns at fast | r26, 55df8b0 | met |
| Hold at every corner, func and shift | slack >= 0 | +0.377 ns at slow, +0.247 ns at typ, +0.128 ns at fast, in func and shift (sign-off) | r26, 55df8b0 | met |
| Decision loop in one cycle, no added stage or exception | slack >= 0 | +0.150 ns at slow on the final database (loop report), bounding box 303 x 624 um | r26, 55df8b0 | met |
| Power on the locked workload, typ, func | at most 56.4 mW | 55.30 mW (sign-off; clock 13.05, sequential 20.57, combinational 14.01, macro 7.67 mW) | r26, 55df8b0 | met |
| Port budgets (inputs 2.9 ns, outputs 3.6 ns, AXI 6.4 ns) | met at every corner | met (sign-off slack, constrained and sdc checks) | r26, 55df8b0 | met |
| Scan shift at 25 MHz | slack >= 0 | setup +24.32 ns at slow, hold as in func (sign-off) | r26, 55df8b0 | met |
| Throughput | 2 symbols per cycle | 2.0 (`bench_symbols_per_cycle`) | r26, 55df8b0 | met |
| Static IR drop | 3% per rail | 0.110% (1.33 mV) at 55.30 mW (sign-off) | r26, 55df8b0 | met |
| Signals on Metal1 to Metal5 | no signal above Metal5 | routing check passed | r26, 55df8b0 | met |
| DRC, LVS, antennas | clean | 0 DRC violations, LVS passes, antenna check passes (sign-off; the kit's extra DRC rules in the record run) | r26, 55df8b0 | met |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | no miss (sign-off electrical and clocks); worst clock pin slew 88.9 ps at typ | r26, 55df8b0 | met |
| RTL against layout | equal | rtl and equiv pass, gate-level bench passes | r26, 55df8b0 | met |
| Clock insertion delay on `clk` at slow | at most 1.8 ns | 1.764 ns latest register (clock report) | r26, 55df8b0 | met |
| Register skew on `clk` at slow, SRAM lead aside | at most 0.3 ns | 0.268 ns (clock report) | r26, 55df8b0 | met |
| Skew among the loop's decision registers at slow | at most 0.05 ns | 0.029 ns (clock report) | r26, 55df8b0 | met |
| Cells | about 32,000 placed | 58,972 placed; release 1.1 has 49,122 after synthesis without buffers (FB_TAPS = 1) | r26, 55df8b0 | over |
| Outline and pins | those of release 1.2 | die 1652.64 x 1183.14 um (1,955,304 um2), core 1592.16 x 1122.66 um, 64.7% placed; pins from release 1.2's pin table (LEF compared with release 1.2's placed database in r22, not again) | r26, 55df8b0 | met |

Run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Power figure

The power figure is the sign-off power check's own simulation of the testbench run `test=workload` on the final netlist with `clk` at 7.14 ns, averaged over the whole run, because the `[power]` table of `signoff/xpic.limits.toml` sets no window and the testbench writes no activity file. About two thirds of that run is steady traffic of 2,500 symbol pairs at one pair per cycle, and the rest is reset, reload and coefficient read-back with the data path idle, so the figure lies below the power of sustained traffic.

Between sign-off runs, `make -f flow/Makefile power-report STAGE=3_place VARIANT=...` reports the power of any stage's database (`flow/power.mk`). It writes the stage's netlist, runs the workload run of the locked testbench on it in Verilator (cells from the kit's typical Liberty, the clock gate model of the scan check and the kit's SRAM model, `tests/power/`), splits the activity into windows and reads each into OpenROAD with the typical Liberty and the `func` SDC (`flow/scripts/power_report.tcl`). Parasitics are estimated from the placement before routing and extracted at nominal RC after it. The traffic window runs from the first to the last cycle in which a valid input or output is sampled high, and idle is the rest of the run. The tables in `build/flow/reports/ihp-sg13g2/xpic/VARIANT/power_STAGE/` give the power by group, kind and unit for the whole run, the traffic and the idle windows, and the 30 largest instances. The report fails unless the run ends in BENCH PASS, every read of activity annotates at least 95% of the pins, and every line of the tool's reports is parsed. `make -f flow/Makefile power-selftest STAGE=... VARIANT=...` damages copies of a finished report's inputs, each of which must fail.

The whole run and the time-weighted mean of its windows agree in the combinational group and in the switching power of every group but the clock group. They differ in the internal power of the SRAMs and scan flops, which the Liberty gives under conditions on several pins whose joint probability report_power forms from each pin's own duty. Over the whole run this gives the deskew SRAMs about two thirds of the power that the windows give them, because their enables are high together in traffic only.

## Open items and known weaknesses

Each item gives its figure and its cause. Figures of release 2.1 come from its release run r26 unless another run is named. Nothing is on the pending list.

- Setup at slow is met by +0.017 ns (r26), against +0.084 ns in release 2.0. The routed ECO repairs to a margin of 0.05 ns on its own extraction, and sign-off reads less after the ECO's hold buffers and routing: -0.020 ns after one round, so the flow now runs two. The worst paths run from the LMS accumulators into the feedforward products, as in every release.
- `core_on` samples its first stage, which `rst_n` clears at any time, in a single flip-flop. A core reset that falls just before an `aclk` edge can leave it metastable, with the rest of the 14.28 ns period, less the decode behind it, to settle before the bus-side registers take it; no figure of that time was taken from the layout. The two first stages, `core_on_meta` and the synchronizer's, can resolve a release an edge apart, which the raised request covers. A reset shorter than the first stage's recovery time plus `core_on`'s setup time can be missed by `core_on` while it resets the core. Neither the testbench, which has no delays, nor the sign-off, which does not judge reset-domain crossings, shows any of these cases; `make rdc-check` checks the structure only, on a generic synthesis that merges the two first stages into one.
- Loop slack is +0.150 ns (r26), against +0.218 ns in release 2.0 and +0.317 ns after r26's first ECO round. Its worst path was not traced.
- The tree stage's placement parasitics overstate the routed clock latency by different amounts from run to run: the latest register arrived 0.20 ns earlier on the final database than at the tree stage in r18, 0.04 ns in r21, 0.13 ns in r22 and r24, 0.10 ns in r25 and 0.08 ns in r26. The tree trim's bound of 1.84 ns (`XPIC_CLOCK_LATEST`) is 1.8 ns plus the smallest of these gaps. The routed ECO's bound of 1.76 ns on extracted parasitics (`XPIC_ECO_CLOCK_LATEST`) is the step that holds on the final database; in r26 it sized 3 leaves in its first round and 12 in its second. Why the gap varies was not traced.
- Power of release 2.1 is 55.30 mW, 1.10 mW under the goal. Its clock group draws 0.33 mW more than release 2.0's, after more leaves were sized at the tree stage (81 against 62) and in the two ECO rounds (15 against none); the share of each was not measured. Only one power lever was taken; the others of the specification's ranking (section Power) were not tried on a routed layout.
- The LEF of release 2.1 was not compared with release 2.0's, whose build is gone. Its pins come from the same pin table. The LEF of release 2.0 was compared with a LEF written by the same step from the placed database of commit 65846ab, not with the LEF that run r17 handed off, which was not at hand: they are equal but for 87 antenna lines (r22 record).
- The clock report stopped with a segmentation fault inside OpenROAD's arrival search, on one thread, in the final stage of r26's record run and in the own check of its first release run, and ran cleanly by hand and in the record run's own check on the same database. It had sourced the project's SDC on top of the stage's SDC, which defined both clocks anew under the port budgets' reference pins; the loop report, which reads the stage's SDC alone, never crashed. The clock report now reads the stage's SDC alone. The crash was not reproduced: three runs of the old script and three of the new one side by side all ran cleanly, so the cause is inferred, not shown. A crash still fails the check.

- Cells: the specification estimates about 32,000 placed cells; r14 has 58,539 (49,122 after synthesis without buffers, FB_TAPS = 1). The feedforward array alone is 32 products of 12 by 8 bits, and scan, the clock tree and repair add the rest. The outline was sized from the real count (see the specification, floorplan).
- The mutant that never resets `u_dfe_loop.hot` (survivor 19 of the sign-off's draw on release 2.1's RTL, 18 before) survives, because the tool's equivalence proof does not finish. It is argued equivalent, not proven: `hot` and the first-tap row values share one gated clock and one reset, `hot` is read only through `select & value`, and the rows reset to zero, so no row depends on `hot` until the first symbol edge after a reset, at which both versions load the same value.
- The Liberty models of release 1.1 as handed off in r14 carried no on-chip variation (up to 0.273 ns optimistic for input hold at slow and 0.094 ns at fast against the block). Release 1.2 margined them against the block's own timing, but only at the sign-off's drivers, an `sg13g2_buf_4` on every input. The hand-off now margins each model over a range of drivers, `sg13g2_buf_1` to `sg13g2_buf_16` on the data and AXI inputs and `sg13g2_buf_4` to `sg13g2_buf_16` on `clk` and `aclk`, and its check times each model at the ends of that range and at the sign-off's drivers and fails on any optimism above 1 ps. The integration notes (Liberty models) give the transitions at the pins and the figures. In the hand-off of run r16, which built release 1.1 and the capture-done ECO on it again as r15 did, the models margined at `sg13g2_buf_4` alone were up to 0.171 ns optimistic at slow (`rst_n` setup, with `sg13g2_buf_1` on the inputs and `sg13g2_buf_16` on the clocks), 0.078 ns at typ and 0.049 ns at fast, and `make handoff-selftest` shows the check failing on the slow one. Margined over the range, no model is optimistic at any of the five driver points. The range costs up to 0.171, 0.078 and 0.049 ns of input slack at the sign-off's drivers at slow, typ and fast (`rst_n` setup, and 0.101, 0.046 and 0.026 ns on the symbol and AXI inputs), and the largest pessimism over the range is 0.228, 0.109 and 0.062 ns (`rst_n` hold). The clock pins need at least `sg13g2_buf_4`: with `sg13g2_buf_2` on the clocks, 82 output arcs at slow had no single clock-to-output value that meets both output setup and output hold. The check times only the ends of the range. Nine driver points between them were timed once in a probe, which found no problem at any corner. The chip must derate the models' cell delays by 5%, because the clock-to-output arcs carry none of their own. The models leave out the paths between the clocks.
- Five mutants of the capture-done logic made by hand (`tests/mutants/capture_done/`, design review M1 to M5) passed every run of the bench: the capture start does not clear the flag, a capture restarted at its 256th take still completes, the completion comes one cycle early, CAPTURE_BUSY without the OR with the synchronized capture status, and a clear that wins over a completion in the same cycle. `make capture-done-mutants` catches all five (RTL of commit fc722a7, 214 s at 4 jobs). The sign-off's own bench catches two of them, the early completion and the clear that wins, in its `capture` run, whose clears now land in the completion's cycle and in the cycles around it. The other three are caught only by the capture monitor, which reads the flag and CAPTURE_BUSY inside the design, so the sign-off, whose bench must not reach inside, does not compile it. `make capture-done-proofs` proves these three equivalent at the ports (RTL of commit fc722a7, 985 s at 3 jobs), so no bench at the ports can catch them. The proofs hold `scan_en` and `test_mode` at 0 and assume a rising `clk` edge in every `aclk` period. The same proof run on the clear that wins, which is not equivalent, stopped undecided after 50 minutes, because its shortest difference at the ports lies beyond a whole capture of 256 pairs. Both mutants that the sign-off drew in the new logic (`clear_mask[2]` and `done_status` stuck at 1) are caught (the function checks of `xpic_capture_done` on commit ac6ac00).
- The bus guard relies on the core performing a command that it sampled just before a bus reset within the guard's 8 `aclk` cycles. Without the clock rule, the proof of CAPTURE_BUSY without the OR found this sequence in 180 steps: `clk` stops for 14 `aclk` cycles after a bus reset, the guard ends, a start write is accepted, and the bus side takes the core's late acknowledge of the earlier command for the start's. The core then performs the start after the start's transfer has completed and the busy register has cleared, so CAPTURE_BUSY reads 0 until the synchronized capture status rises, and a CAPX read in those cycles completes with OKAY while the capture may already write. At the specification's clocks the core acknowledges about 5 `clk` and 2 `aclk` periods after the reset, well inside the guard. The guard is release 1.1's. It was neither changed nor analysed further.
- The hand-off models hold for clock drivers of `sg13g2_buf_4` and stronger only: with `sg13g2_buf_2` on the clocks, 82 output arcs at slow had no clock-to-output value that meets both output setup and output hold (integration notes, Liberty models).
- The GDS has filler cells but no metal density fill. No density rule was run on it beyond the sign-off DRC.
- The own clock report aborted once in run r11 (OpenROAD `ORD-2018`, in a worker thread of its arrival search, while it seeded the input delays that count from a reference pin). The cause inside OpenROAD was not found. The clock and loop reports now time on one thread, so that search runs no worker threads: the clock report then ran 8 times in a row on r11's final database and 4 times on a copy of r14's, and once each in r14's final stage and `make signoff`, without an abort (r14 record). A crash still fails the check.
- Two reports run at once on one build shared the flow's extraction files: a clock report run by hand beside another report on r14's build stopped on a SPEF syntax error (`STA-1670`). Each report now extracts into a folder of its own and removes it after reading (`flow/scripts/report_parasitics.tcl`); a clock report and a loop report then ran at once on a copy of r14's final database and both passed (r15 record).
- The rtl mismatch of runs r05 and r07 (`s_axi_awready` and 474 registers) was not reproduced on this flow. The first tree of r09 showed one real cause of such a mismatch, an SRAM clock pin moved onto a buffer behind a clock gate, which the tree stage now prevents and `sram_clock.tcl` now stops on. Whether it caused the old mismatch was not shown.

## Own checks

| Check | Command | Last result |
|---|---|---|
| Floorplan and scan targets (outline, SRAM corners and orientations, keep-outs, pin groups, chains, port buffers, routing layers) | `make -f flow/Makefile check-floorplan STAGE=...` | 0 failures on the placed r09 and the CI placement |
| Loop slack, bounding box, paths from the LMS into the decision registers | `make loop-report` | +0.150 ns, no LMS path, on the final database of r26 (release 2.1); +0.218 ns on r24 (release 2.0); +0.295 ns on both final databases of r17 (fails below 0 ns; seen to fail at 6.5 ns) |
| Clock tree fanout, insertion delay, skew, loop register skew, SRAM clock lead, worst register clock pin slew | `make -f flow/Makefile clock-report STAGE=...` | 0 failures on the final database of r26 (insertion 1.764 ns, register skew 0.268 ns, decision register skew 0.029 ns), as on r24; it crashed twice on r26's final database before it read the stage's SDC alone (see open items) and failed at its tree stage (1.842 ns, where the trim's bound is 1.84 ns); it failed on the first candidate r21 with 1 (insertion 1.853 ns), on r11 with 2 and on the stock tree with 3 |
| SRAM detour: routed length against pin box for SRAM pin nets and nets along the pin edges | `make -f flow/Makefile detour-report STAGE=...` | 1.02 and 1.08, r09 routed |
| Scan shift through every chain on the netlist | `tests/scan/run.sh DB.odb` | 8 passed on the final database of r26 (chain 7 has 283 flip-flops), as on r24 and both final databases of r17 (chain lengths from the flow's chain report) |
| Four-state start-up in Icarus, no control output unknown after reset | `tests/xstate/run.sh` | 13 passed on the RTL of release 2.1 in r26, as on the RTL of commit 8928089 in r24, on the RTL of commit fc722a7, of release 1.1 and the patched RTL of release 1.2 in r17 |
| Core reset's assertion on the bus side: a Yosys synthesis of `rtl/` in the functional mode, every `aclk` register whose next state depends on a flip-flop that `rst_n` clears asynchronously, and every asynchronous reset that does; only the request flag's reset and plain copies of such a flop may remain | `make rdc-check`, `make rdc-selftest` (own check `rdc` of `make signoff`) | PASS on the RTL of commit 409df3e (no register; `u_regs.core_on` a plain copy; the request flag's reset), in 25 s; FAIL on the RTL of commit 6ac6734 (release 2.0) with 26 registers; the selftest passes, its copy of the RTL with `reload_needed` on the raw `core_alive` failing with 25 registers |
| Verdict of the own checks against the pending list: a listed miss is open, an unlisted miss, a crash or a row under which the check passes fails | `tests/own/verdict.py` (last step of `make signoff`), `make verdict-selftest` | PASS on r26 with an empty list, as on r24, both configurations of r17 and on r14; the selftest shows all 9 outcomes; on r11's logs a removed row, an added row (r11 record) and an empty list (r14 record) each failed |
| Hand-off views read back by their consumers, Liberty models checked against the block's own timing at the ends of the range of drivers with no optimism allowed | `make handoff`, `make handoff-selftest` | 16 views passed on the final database of r26 (largest optimism 0.000 ns at every corner and driver point, largest pessimism 0.046 ns), 15 of 15 damaged views caught, as on r24, r16 and r17, among them the slow model margined at `sg13g2_buf_4` alone; the unmargined models of r14 fail the model check (0.273 ns optimistic at slow, 0.094 ns at fast) |
| Power of any stage's database on the workload run, whole run and traffic and idle windows, with every tool line parsed and at least 95% of pins annotated | `make -f flow/Makefile power-report STAGE=... VARIANT=...`, `make -f flow/Makefile power-selftest STAGE=... VARIANT=...` | 54.81 mW for the whole run on r22's final database, equal byte for byte to r24's (sign-off 54.95 mW), traffic 83.53 mW, idle 8.10 mW; 63.09 mW on r18's (sign-off 63.23 mW); the selftest caught 7 of 7 damaged inputs on r22's report |
| Mutants of the capture-done logic, each caught by the runs that its patch names, and the unmutated design passing all 12 runs with the capture monitor | `make capture-done-mutants` | 5 of 5 caught in 218 s at 4 jobs in `make test` on a fresh clone of commit 3552bf9, 145 s on 8928089; 5 of 5 caught in 214 s at 4 jobs on the RTL and testbench of commit fc722a7 (215 s on the patched RTL of release 1.2, commit ac6ac00). It failed on `busy_without_status` judged by `reset_core` alone (survives), and on a testbench whose clear sweep stops one edge before the completion and whose `reset_bus` run has no bus reset during a capture (the unmutated design fails `capture`, "no clear reached the completion's cycle", and `reset_bus`, "the reset_bus run never released a bus reset while the core captured") |
| Equivalence at the ports of the mutants that the ports cannot tell apart: a Yosys miter of the control logic with the data path cut out, ABC `dprove` | `make capture-done-proofs` | 3 of 3 proved in 985 s at 3 jobs on the RTL of commit fc722a7, beside a flow run at 8 threads (852 s on the patched RTL of release 1.2 at 65846ab, 824 s at ac6ac00). Not equivalent, as it must be, for IRQ_ENABLE[2] reset to 1 (frame 23) and for a capture that leaves out entry 3 (frame 227, commit b352749). With a 5 s limit `busy_without_status` failed as undecided |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xpic.sv` is the top |
| `tb/` | self-checking top-level testbench with twelve runs, the last of which runs two tests (`axi_errors,wstrb_zero`), and the capture monitor that only the mutant runs compile (locked) |
| `tests/` | vectors written by `tests/cases/make_vectors.py` from the reference model (the workload's four files locked), the scan flush, the four-state simulation, the check of the core reset's assertion on the bus side (`tests/rdc/`), the power report's netlist simulation, the read-back checks of the hand-off views, the verdict of the own checks, and the mutants of the capture-done logic in `tests/mutants/capture_done/` with their runs and equivalence proofs |
| `model/` | bit-exact reference model of the data path, per symbol |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `flow/` | SDC for the modes `func` and `shift`, ORFS settings and the Tcl scripts of each stage |
| `signoff/` | sign-off configuration `xpic.toml`; `xpic.limits.toml` holds the specification's limits and the power goal (locked); `pending` lists open items (keys with a colon for the command's checks, keys without for the own checks) |
| `runs/` | run table and records |

## Tools

The project needs these tools installed on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`). It also uses `patch`. Only SIGNOFF PASS from `signoff run signoff/xpic.toml` counts as signed off.

## Test command

```
make test
```

This is what CI runs (`.ci/run`, with `JOBS=4`). It runs the model's self-check, the selftest of the own checks' verdict, `make rdc-check` and `make rdc-selftest`, and then two jobs side by side. `make bench` is `signoff run signoff/xpic.toml --only lock,design,bench,coverage,mutants` on the RTL and testbench, on `JOBS` threads. `make early` is the flow through global placement in variant `ci` on `NUM_CORES` threads (8 unless given) with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, then `signoff run --early` on the placed database on `JOBS` threads, and the floorplan and scan check of the placed design. After them `make capture-done-mutants` runs the five mutants of the capture-done logic on 4 jobs. `make capture-done-proofs` (14 to 17 minutes on 3 jobs) runs outside CI. The last run of `.ci/run` (`JOBS=4`, 8 threads for the flow), on a fresh clone of commit a894b6e with an empty HOME and nothing else running, passed in 9 minutes 36 seconds, the mutants taking 211 s of it; `make test JOBS=2 NUM_CORES=2` on commit 3552bf9, beside the flow run of r26 at 8 threads, passed in 11 minutes 33 seconds.

`make place` runs the flow through detailed placement with a timing report and the loop report. `make signoff` builds the block from a clean checkout to GDS, with the routed timing ECO of its flow, and signs it off: `signoff run signoff/xpic.toml`, then the loop and clock reports, the scan flush and the four-state simulation on the final database and the RTL, and the check of the core reset's assertion (`rdc`) on the RTL. Every check runs, and `tests/own/verdict.py` then prints the command's verdict, each own check as pass, open (with its rows) or FAIL, and the whole. `make signoff` exits 0 when the whole is pass or open, as the command does. `SIGNOFF_ARGS=--release` applies the release bars and `SIGNOFF_ARGS=--record` rewrites the rows of `runs/signoff.csv`. The command takes only one of the two in a run, so a record is a run of `make signoff` of its own. With `SIGNOFF_TAG=-record` such a run writes into folders and logs of its own under `build/signoff/`, so that it can run on the same build beside another sign-off run. Each make of the flow, and `make handoff`, first takes a lock on the build folder (`build/.flow.lock`), so that a second make on the same build waits for the first: in run r23 a record run and `make handoff`, started together, raced on the stage stamps, and one of them removed the whole build. In r26, from an empty build folder with 8 threads on this machine, the flow took 54 minutes with one round of the routed ECO, and the second round 14 minutes more; the sign-off command under the release bars takes about 10 minutes (561 s in r24) (r14, on an earlier machine: 2 hours 27 minutes for the flow and 31 minutes for the sign-off). A sign-off without the release bars also runs the kit's extra DRC rules: that DRC, the record run's last check, ended 2,001 s into it in r26 (2,300 s in r24). `make handoff` then writes the views for chip integration into `build/handoff/` and reads each one back, and `make handoff-selftest` gives the read-back checks damaged views and passes only if every one is caught. A stage of the flow runs again only when the content of its inputs changes. `VARIANT=NAME` builds and judges a trial in its own folder.
