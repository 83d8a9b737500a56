#!/usr/bin/env bash
# usage: tests/scan/run.sh [placed.odb | netlist.v] [scan_chains.txt | none]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
design=${1:-$root/build/flow/results/ihp-sg13g2/xpic/base/3_place.odb}
report=${2:-$(dirname "$design" | sed 's|/results/|/reports/|')/scan_chains.txt}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
margin=32

fail() { echo "scan: $*"; echo "0 passed, 1 failed"; exit 1; }
for tool in openroad yosys verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no design at $design"
[ -f "$liberty" ] || fail "no Liberty at $liberty"
# scratch kept on failure only
work=${SCAN_WORK:-}
if [ -z "$work" ]; then
  work=$(mktemp -d /tmp/scan.XXXXXX)
  trap '[ $? -eq 0 ] && rm -rf "$work"' EXIT
fi
mkdir -p "$work"

# netlist
if [[ $design == *.odb ]]; then
  netlist=$work/netlist.v
  printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/openroad.log" 2>&1 || fail "openroad failed, see $work/openroad.log"
else
  netlist=$design
fi
grep -q 'sg13g2_sdf' "$netlist" || fail "no scan flops in $netlist"

# cell models from Liberty, stubs for the SRAMs
libraries=("$liberty")
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
  view=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  [ -f "$view" ] || fail "no Liberty for $macro"
  libraries+=("-lib $view")
done
commands=$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}")
TMPDIR=/tmp yosys -q -p "$commands write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/stubs.v" > "$work/yosys.log" 2>&1 || fail "yosys failed, see $work/yosys.log"

# chain lengths from the flow, if reported
plusargs=()
bound=$(grep -c '^ *sg13g2_sdf' "$netlist")
if [ "$report" != none ] && [ -f "$report" ]; then
  bound=0
  while read -r chain length; do
    plusargs+=("+expect$chain=$length")
    (( length > bound )) && bound=$length
  done < <(awk '{print $1}' "$report" | sort -n | uniq -c | awk '{print $2, $1}')
  echo "scan: chain lengths compared with $report"
else
  echo "scan: no flow report, lengths not compared"
fi
plusargs+=("+bound=$((bound + margin))")

# build and run
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -fno-dfg --top-module scan_tb -Mdir "$work/obj" -o scan_tb -CFLAGS -O1 \
  "$here/scan_tb.sv" "$here/sg13g2_slgcp_1.v" "$work/cells.v" "$work/stubs.v" "$netlist" > "$work/verilator.log" 2>&1 \
  || fail "verilator failed, see $work/verilator.log"
"$work/obj/scan_tb" +verilator+quiet "${plusargs[@]}" > "$work/scan.log" || fail "simulation stopped, see $work/scan.log"
grep -v 'Verilog \$finish' "$work/scan.log"

grep -q '^8 passed, 0 failed$' "$work/scan.log"
