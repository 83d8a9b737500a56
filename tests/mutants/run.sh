#!/usr/bin/env bash
# usage: tests/mutants/run.sh [-j JOBS] [mutant.patch ...]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=$root/build/mutants/bench
jobs=4
if [ "${1:-}" = -j ]; then
  jobs=$2
  shift 2
fi

fail() { echo "mutants: $*"; echo "mutants: FAIL"; exit 1; }
for tool in verilator make patch python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
models=(
  "$here/sg13g2_slgcp_1.sv"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "${models[@]}" "$root/design.json" "$root/tb/xpic_capture_monitor.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=("$here"/capture_done/*.patch)
fi
for file in "${patches[@]}"; do
  [ -f "$file" ] || fail "no mutant patch $file"
done

# design file: sources, clock period and bench runs, each named by its test
mapfile -t design < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
for run in design["bench"]["plusargs"]:
    print(run.split()[0].replace("+test=", ""), run)' "$root/design.json")
[ "${#design[@]}" -ge 3 ] || fail "cannot read $root/design.json"
sources=${design[0]}
period=${design[1]}
declare -A plusargs
all_runs=""
for line in "${design[@]:2}"; do
  plusargs[${line%% *}]=${line#* }
  all_runs+="${line%% *} "
done

rm -rf "$work"
mkdir -p "$work"

# copies of rtl/ and tb/: the unmutated design runs every bench run, a
# mutant the runs named on its "runs:" line
copy() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/src"
  cp -r "$root/rtl" "$root/tb" "$work/$1/src/"
}

names=(unmutated)
declare -A runs
copy unmutated
runs[unmutated]=$all_runs
for file in "${patches[@]}"; do
  name=$(basename "$file" .patch)
  [ -z "${runs[$name]:-}" ] || fail "$name: two mutants of that name"
  copy "$name"
  patch -s -p1 -N -d "$work/$name/src" < "$file" > "$work/$name/patch.log" 2>&1 \
    || fail "$name: the patch does not apply, see $work/$name/patch.log"
  diff -rq "$work/unmutated/src/tb" "$work/$name/src/tb" >/dev/null || fail "$name: the patch changes the bench"
  ! diff -rq "$work/unmutated/src/rtl" "$work/$name/src/rtl" >/dev/null || fail "$name: the patch changes nothing"
  runs[$name]=$(sed -n 's/^runs: *//p' "$file" | head -n 1)
  [ -n "${runs[$name]}" ] || fail "$name: no runs: line in $file"
  for run in ${runs[$name]}; do
    [[ " $all_runs " == *" $run "* ]] || fail "$name: $run is not a bench run of the design file"
  done
  names+=("$name")
done

# builds, at most jobs at once, each on one thread
build() {
  local name=$1 files=()
  for file in $sources; do
    files+=("$work/$name/src/$file")
  done
  verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --top-module xpic_tb --x-initial unique --x-assign unique \
    --output-groups 4 --output-split-cfuncs 1000 -Mdir "$work/$name/obj" -o bench \
    "${models[@]}" "${files[@]}" "$work/$name/src/tb/xpic_capture_monitor.sv" > "$work/$name/build.log" 2>&1 &&
  make -s -C "$work/$name/obj" -f Vxpic_tb.mk OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 >> "$work/$name/build.log" 2>&1
}

# the generated code is one large file that takes minutes at -O1 and
# seconds at -O0, and the runs are short, so everything is built at -O0
started=$SECONDS
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  build "$name" &
done
wait || true
for name in "${names[@]}"; do
  [ -x "$work/$name/obj/bench" ] || fail "$name: the bench does not build, see $work/$name/build.log"
done
echo "mutants: ${#names[@]} benches built in $((SECONDS - started)) s"

# one run: pass, fail (a BENCH FAIL line from a run that ended) or broken
judge() {
  local log=$1 code=$2
  if [ "$code" -eq 124 ]; then
    echo "broken (time-out)"
  elif grep -aqE 'BENCH FAIL|Assertion failed' "$log"; then
    echo fail
  elif [ "$code" -eq 0 ] && grep -aq '^BENCH PASS$' "$log" && grep -aq 'Verilog \$finish' "$log"; then
    echo pass
  else
    echo "broken (exit $code, no verdict)"
  fi
}

# the first failure of the monitor and of the bench's own checks
first_failures() {
  local lines
  lines=$(grep -a 'BENCH FAIL' "$1" | grep -v 'checks failed$' | sed 's/^BENCH FAIL \[[^]]*\] [^:]*: //; s/^BENCH FAIL //' || true)
  for source in monitor bench; do
    if [ $source = monitor ]; then
      found=$(grep 'capture monitor: ' <<< "$lines" | sed 's/^capture monitor: //' || true)
    else
      found=$(grep -v 'capture monitor: ' <<< "$lines" || true)
    fi
    [ -z "$found" ] || printf ' %s "%s"' $source "$(head -n 1 <<< "$found")"
  done
  grep -aq 'Assertion failed' "$1" && printf ' assertion "%s"' "$(grep -a -m 1 'Assertion failed' "$1")"
  return 0
}

failures=0
caught_mutants=0
cd "$root"
for name in "${names[@]}"; do
  caught=""
  for run in ${runs[$name]}; do
    log=$work/$name/$run.log
    code=0
    timeout 300 "$work/$name/obj/bench" ${plusargs[$run]} +period_ns="$period" > "$log" 2>&1 || code=$?
    verdict=$(judge "$log" "$code")
    if [ "$name" = unmutated ]; then
      [ "$verdict" = pass ] || { echo "FAIL  unmutated: $run $verdict, see $log"; failures=$((failures + 1)); }
    elif [ "$verdict" = fail ]; then
      caught+="$run:$(first_failures "$log"); "
    elif [ "$verdict" != pass ]; then
      echo "FAIL  $name: $run $verdict, see $log"
      failures=$((failures + 1))
    fi
  done
  if [ "$name" = unmutated ]; then
    echo "mutants: the unmutated design ran $(wc -w <<< "${runs[$name]}") runs"
  elif [ -n "$caught" ]; then
    echo "caught  $name: ${caught%; }"
    caught_mutants=$((caught_mutants + 1))
  else
    echo "FAIL  $name: survives ${runs[$name]}"
    failures=$((failures + 1))
  fi
done

echo "mutants: $caught_mutants of $(( ${#names[@]} - 1 )) caught, $failures failures, $((SECONDS - started)) s"
[ "$failures" -eq 0 ] || { echo "mutants: FAIL"; exit 1; }
echo "mutants: PASS"
