#!/usr/bin/env bash
# usage: tests/handoff/run.sh [handoff folder] [check ...]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
handoff=$(cd "${1:-$here/../../build/handoff}" && pwd) || exit 1
shift
only=" $* "
python=${PYTHON_EXE:-python3}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=RM_IHPSG13_2P_256x32_c2_bm_bist
sram_views=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
ports=$handoff/check/xpic.ports

for tool in sta openroad "$python"; do
  command -v "$tool" >/dev/null || { echo "handoff: $tool not found"; exit 1; }
done
"$python" -c 'import klayout.db' || { echo "handoff: $python has no klayout module"; exit 1; }
[ -f "$ports" ] || { echo "handoff: no port list at $ports"; exit 1; }

# the kit's Liberty of a corner; the SRAM's fast view is at -55 C
liberty() {
  local sram_corner=${1/fast_1p32V_m40C/fast_1p32V_m55C}
  echo "$platform/lib/sg13g2_stdcell_$1.lib $sram_views/lib/${sram}_$sram_corner.lib"
}

# a check passes on exit status 0 with no warning or error in its log
passed=0
failed=0
check() {
  local name=$1
  shift
  [ "$only" = "  " ] || [[ $only == *" $name "* ]] || return 0
  local log=$handoff/check/$name.log
  if "$@" >"$log" 2>&1 && ! grep -qE '^(\[WARNING|\[ERROR|Warning|Error|Traceback)' "$log"; then
    echo "$name: passed"
    passed=$((passed + 1))
  else
    echo "$name: FAILED, see $log"
    grep -E '^(problem|\[WARNING|\[ERROR|Warning|Error)' "$log" | head -5
    failed=$((failed + 1))
  fi
  grep -E '^[a-z]+: [0-9]+ .* compared' "$log" | sed 's/^/  /'
  return 0
}

# layout
check gds "$python" "$here/check_gds.py" "$handoff/xpic.gds" "$handoff/xpic.lef" "$platform/lef/sg13g2_tech.lef" \
  "$platform/sg13g2.map" "$ports" --empty '^RM_IHPSG13_\dP_BITKIT_16x2_'
check lef "$python" "$here/check_lef.py" "$handoff/xpic.lef" "$platform/lef/sg13g2_tech.lef" "$ports" \
  --signal-layers Metal1,Metal2,Metal3,Metal4,Metal5 --supply-layer TopMetal1 --free-layers TopMetal2

# netlists
check netlist env CHECK_NETLIST="$handoff/xpic.v" CHECK_LIBERTY="$(liberty slow_1p08V_125C)" CHECK_PORTS="$ports" \
  sta -no_splash -exit "$here/check_netlist.tcl"
check pg_netlist env CHECK_NETLIST="$handoff/xpic_pg.v" CHECK_LIBERTY="$(liberty slow_1p08V_125C)" CHECK_PORTS="$ports" \
  CHECK_LEF="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $sram_views/lef/$sram.lef" \
  openroad -no_init -no_splash -threads 2 -exit "$here/check_pg_netlist.tcl"

# parasitics, Liberty models, and the models against the block's own timing
corner_liberty=""
corner_spef=""
for corner in $corners; do
  corner_liberty+="$corner {$(liberty $corner)} "
  corner_spef+="$corner $handoff/xpic_$corner.spef "
  check spef_$corner env CHECK_NETLIST="$handoff/xpic.v" CHECK_LIBERTY="$(liberty $corner)" CHECK_PORTS="$ports" \
    CHECK_SPEF="$handoff/xpic_$corner.spef" sta -no_splash -exit "$here/check_spef.tcl"
  check liberty_$corner env CHECK_MODEL="$handoff/xpic_$corner.lib" CHECK_LIBRARY="xpic_$corner" CHECK_PORTS="$ports" \
    CHECK_CLOCKS="clk aclk" sta -no_splash -exit "$here/check_liberty.tcl"
  check model_$corner env CHECK_MODEL="$handoff/xpic_$corner.lib" CHECK_LIBERTY="$(liberty $corner)" CHECK_PORTS="$ports" \
    CHECK_BLOCK="$handoff/check/xpic_$corner.block" CHECK_ARRIVALS="$handoff/check/xpic_$corner.clocks" \
    sta -no_splash -exit "$here/check_model.tcl"
done

# constraints of each mode, with the block's timing in that mode
for mode in func shift; do
  case $mode in
    func) periods="clk 7.14 aclk 14.28" ;;
    shift) periods="clk 40.0 aclk 40.0" ;;
  esac
  check sdc_$mode env CHECK_NETLIST="$handoff/xpic.v" CHECK_CORNERS="$corners" CHECK_CORNER_LIBERTY="$corner_liberty" \
    CHECK_CORNER_SPEF="$corner_spef" CHECK_SDC="$handoff/xpic_$mode.sdc" CHECK_PORTS="$ports" \
    CHECK_CLOCK_PERIODS="$periods" CHECK_TIMING="$handoff/check/xpic_$mode.timing" CHECK_TOLERANCE=0.002 \
    sta -no_splash -exit "$here/check_sdc.tcl"
done

# loop report at slow and fast
loop_report() {
  local problems=0
  for corner in slow fast; do
    grep -E "^loop: .* worst slack -?[0-9.]+ ns at the $corner corner" "$1" ||
      { echo "problem: no worst slack at the $corner corner"; problems=1; }
  done
  grep -E '^loop: .* cells, .* bounding box' "$1" || { echo "problem: no bounding box"; problems=1; }
  return $problems
}
check loop loop_report "$handoff/xpic_loop.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
