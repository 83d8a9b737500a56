# Kogelberg-XPIC

Kogelberg-XPIC is the joint cross-polar interference canceller of a dual-polarization microwave modem. It aligns the equalized X and Y symbol streams in two deskew SRAMs, cancels cross-polar and post-cursor interference with a 2x2 array of two-tap feedforward filters and a joint decision feedback unit adapted by sign-error LMS, and delivers a 10-bit decision and a 14-bit soft symbol per polarization at one symbol per polarization per cycle of a 140 MHz clock. Two capture SRAMs hold 256 soft symbol pairs for readout over AXI4-Lite. It is built as one flat hard macro `xpic` on IHP SG13G2 with four RM_IHPSG13_2P_256x32_c2_bm_bist SRAMs.

![Placed layout, run r02](runs/r02_place.png)

The design is not signed off. It has been taken through detailed placement; the clock tree, routing, GDS and the full sign-off have not run yet.

## Targets and results

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock at slow, 1.08 V, 125 C with 5% OCV | 7.14 ns | WNS -3.32 ns, TNS -2290 ns after placement (ideal clocks) | r02, 0d011aa | open |
| Decision loop in one cycle | slack >= 0 | -0.178 ns after placement | r02, 0d011aa | open |
| Throughput | 2 symbols per cycle | 2.0 (`bench_symbols_per_cycle`) | bench, 0d011aa | met |
| Cells | about 32,000 placed | 49,529 cells after synthesis without buffers | r02, 0d011aa | over |
| Outline at 56% utilization, 1.4:1 | from synthesis | die 1635.36 x 1171.80 um, core 1574.88 x 1111.32 um | r02, 0d011aa | not frozen |
| Hold at fast, AXI clock, port budgets | see the specification | not run | | open |
| Static IR drop | 3% per rail | not run | | open |
| DRC, LVS | clean | not run | | open |

Run records are in `runs/`, with the table of runs in `runs/index.rst`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `xpic.sv` is the top |
| `tb/` | self-checking top-level testbench, twelve runs |
| `tests/cases/` | vectors written by `tests/cases/make_vectors.py` from the reference model |
| `model/` | bit-exact reference model of the data path, per symbol |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `flow/` | SDC for the modes `func` and `shift`, ORFS settings and the Tcl scripts of each stage |
| `signoff/` | sign-off configuration; `xpic.limits.toml` holds the specification's limits |
| `runs/` | run table and records |

## Tools

The project needs these tools installed on the machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`PDK_ROOT`). Only SIGNOFF PASS from `signoff run signoff/xpic.toml` counts as signed off.

## Test command

```
make test
```

This is what CI runs (`.ci/run`). It runs the model's self-check, `signoff run signoff/xpic.toml --only lock,design,bench,mutants`, the flow through global placement with its checks for unconstrained endpoints, constraints that match nothing, illegal macros and unconnected supplies, `signoff run --early` on the placed database, and the floorplan and scan check of the placed design.

`make place` runs the flow through detailed placement with a timing report and the loop report; `make signoff` rebuilds the design from a clean checkout to GDS and runs the whole sign-off (hours, outside CI).
