#!/usr/bin/env bash
# usage: tests/power/run.sh stage.odb work_folder
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
threads=${POWER_THREADS:-3}

fail() { echo "power: $*"; exit 1; }
[ $# -eq 2 ] || fail "usage: tests/power/run.sh stage.odb work_folder"
design=$1
work=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
for tool in openroad yosys verilator python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$design" "$liberty" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/tb/xpic_tb.sv" "$root/tests/scan/sg13g2_slgcp_1.v" "$root/tests/cases/workload.cfg.hex"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/activity.vcd" "$work/bench.log"

# netlist
POWER_DESIGN=$design POWER_LIBERTY=$liberty POWER_NETLIST=$work/netlist.v.new \
  openroad -no_init -threads "$threads" -exit "$here/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 3 "$work/netlist.log"; fail "openroad could not write the netlist, see $work/netlist.log"; }
grep -q '^ *sg13g2_sdf' "$work/netlist.v.new" || fail "no scan flops in the netlist of $design"

# cell models from Liberty, the kit's functional model for the SRAMs
macros=$(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$work/netlist.v.new" | sort -u)
[ -n "$macros" ] || fail "no SRAM in the netlist of $design"
models=()
for macro in $macros; do
  [ -f "$sram/$macro.v" ] || fail "no verilog model for $macro"
  models+=("$sram/$macro.v")
done
models+=("$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v.new" \
  > "$work/yosys.log" 2>&1 || fail "yosys failed, see $work/yosys.log"
for cell in $(grep -o '^ *sg13g2_[a-z0-9_]*' "$work/netlist.v.new" | sort -u); do
  [ "$cell" = sg13g2_slgcp_1 ] || grep -q "^module $cell(" "$work/cells.v.new" || fail "no model for $cell"
done

# the build is kept while the netlist and the models stay the same, so a
# second report on one stage only simulates again
sources=("$here/trace.vlt" "$here/power_bench.sv" "$root/tb/xpic_tb.sv" "$root/tests/scan/sg13g2_slgcp_1.v" "$work/cells.v.new" "${models[@]}")
key=$(cat "${sources[@]}" "$work/netlist.v.new" "$0" | sha256sum | cut -d' ' -f1)
mv "$work/netlist.v.new" "$work/netlist.v"
mv "$work/cells.v.new" "$work/cells.v"
sources[4]=$work/cells.v
if [ ! -x "$work/obj/power_bench" ] || [ "$(cat "$work/obj/key" 2>/dev/null)" != "$key" ]; then
  rm -rf "$work/obj"
  # -O0, because at -O1 the trace code of some 240,000 signals compiled
  # for more than 25 minutes a file, while the run takes seconds at -O0
  verilator --binary --timing -j "$threads" --trace --trace-depth 3 \
    --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -fno-dfg -DFUNCTIONAL \
    --top-module power_bench -Mdir "$work/obj" -o power_bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" "$work/netlist.v" > "$work/verilator.log" 2>&1 \
    || fail "verilator failed, see $work/verilator.log"
  echo "$key" > "$work/obj/key"
else
  echo "power: netlist unchanged, simulation build reused"
fi

# the workload run; the testbench holds scan_en, test_mode and scan_in at 0
cd "$root"
"$work/obj/power_bench" +verilator+quiet +test=workload +period_ns=7.14 +activity="$work/activity.vcd" \
  > "$work/bench.log" 2>&1 || fail "simulation stopped, see $work/bench.log"
grep -v 'Verilog \$finish' "$work/bench.log"
grep -q '^BENCH PASS$' "$work/bench.log" || fail "the workload run on the netlist did not end in BENCH PASS"
[ -s "$work/activity.vcd" ] || fail "no activity written"
echo "power: workload run passed on the netlist of $design"
