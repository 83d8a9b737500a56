#!/usr/bin/env bash
# usage: tests/xstate/run.sh [--translate] [design.json]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
translate=0
if [ "${1:-}" = --translate ]; then
  translate=1
  shift
fi
design=$(realpath "${1:-$here/../../design.json}")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() { echo "xstate: $*"; echo "0 passed, 1 failed"; exit 1; }
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no $design"
# scratch kept on failure only
work=${XSTATE_WORK:-}
if [ -z "$work" ]; then
  work=$(mktemp -d /tmp/xstate.XXXXXX)
  trap '[ $? -eq 0 ] && rm -rf "$work"' EXIT
fi
mkdir -p "$work"
cd "$here/../.."
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  -l "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for file in "${rtl[@]}" "${models[@]}"; do
  [ "$file" = -l ] || [ -f "$file" ] || fail "missing $file"
done

# Icarus 13 lacks some SystemVerilog of the RTL. --translate flattens it with Yosys and slang
# first, which turns if and case into muxes, so an unknown select is more pessimistic there.
if (( translate )); then
  command -v yosys >/dev/null || fail "yosys not found"
  liberty="$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  TMPDIR=/tmp yosys -m slang -q -l "$work/yosys.log" -p "read_liberty -lib $liberty; read_slang ${rtl[*]} --top xpic; \
    proc; opt_clean; write_verilog -noattr $work/xpic.v" >/dev/null 2>&1 \
    || fail "yosys failed, see $work/yosys.log"
  rtl=("$work/xpic.v")
  echo "xstate: RTL translated by Yosys (slang) before simulation"
fi

# compile, then simulate
if ! iverilog -g2012 -DFUNCTIONAL -s xstate_tb -o "$work/xstate" "$here/xstate_tb.sv" "${rtl[@]}" "${models[@]}" > "$work/iverilog.log" 2>&1; then
  grep -E 'error|sorry: Assignment' "$work/iverilog.log" | grep -v '^ *:' | sort -u
  fail "iverilog cannot compile the RTL, see $work/iverilog.log"
fi
vvp -n "$work/xstate" | tee "$work/xstate.log" || fail "simulation stopped"
grep -q '^[0-9]* passed, 0 failed$' "$work/xstate.log"
