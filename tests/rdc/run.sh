#!/usr/bin/env bash
# usage: tests/rdc/run.sh [--selftest]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
python=${PYTHON_EXE:-python3}
work=$root/build/rdc
mutant=$here/raw_reload_needed.patch
sections=(
  "aclk flops that rst_n clears asynchronously: "
  "plain copies of them on their clock: "
  "registers whose next state depends on them: "
  "registers whose asynchronous reset depends on them: "
  "verdict: "
)

fail() { echo "rdc: $*"; echo "rdc: FAIL"; exit 1; }
for tool in yosys "$python" patch; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ] || fail "no IHP kit under PDK_ROOT"
mapfile -t files < <("$python" -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ "${#files[@]}" -gt 0 ] || fail "no sources in $root/design.json"

# synthesize the rtl/ under $1 into $2 and judge the netlist. Returns 0 for
# a pass, 1 for a dependence found and 2 when the netlist could not be judged
check() {
  local tree=$1 out=$2 status=0
  rm -rf "$out"
  mkdir -p "$out"
  if ! (cd "$tree" && TMPDIR=/tmp yosys -q -l "$out/yosys.log" -c "$here/synth.tcl" -- "$out/xpic.json" "${files[@]}" > /dev/null 2>&1); then
    echo "yosys failed, see $out/yosys.log" > "$out/rdc.log"
    return 2
  fi
  "$python" "$here/rdc.py" "$out/xpic.json" > "$out/rdc.log" 2>&1 || status=$?
  for section in "${sections[@]}"; do
    if ! grep -q "^$section" "$out/rdc.log"; then
      echo "no line \"$section...\" in the output" >> "$out/rdc.log"
      return 2
    fi
  done
  case "$status:$(sed -n 's/^verdict: //p' "$out/rdc.log")" in
    0:PASS) return 0 ;;
    1:FAIL) return 1 ;;
    *) echo "exit code $status does not match the verdict" >> "$out/rdc.log"; return 2 ;;
  esac
}

started=$SECONDS

# whole design
if [ "${1:-}" != --selftest ]; then
  status=0
  check "$root" "$work/design" || status=$?
  cat "$work/design/rdc.log"
  echo "rdc: run time $((SECONDS - started)) s"
  case $status in
    0) echo "rdc: PASS" ;;
    1) echo "rdc: FAIL" ;;
    *) fail "cannot judge, see $work/design" ;;
  esac
  exit $status
fi

# selftest: a copy of rtl/ must pass, and the same copy with the mutant's
# raw core_alive in one bus-side decision must fail with a dependence found
for case in clean mutant; do
  rm -rf "$work/selftest/$case"
  mkdir -p "$work/selftest/$case"
  cp -r "$root/rtl" "$work/selftest/$case/"
done
patch -s -p1 -N -d "$work/selftest/mutant" < "$mutant" > "$work/selftest/patch.log" 2>&1 \
  || fail "$(basename "$mutant") does not apply to rtl/, see $work/selftest/patch.log"

declare -A expected=([clean]=0 [mutant]=1) status pids
for case in clean mutant; do
  check "$work/selftest/$case" "$work/selftest/$case/out" &
  pids[$case]=$!
done
for case in clean mutant; do
  status[$case]=0
  wait "${pids[$case]}" || status[$case]=$?
done

result=0
for case in clean mutant; do
  echo "rdc selftest: $case copy of rtl/, exit ${status[$case]}"
  cat "$work/selftest/$case/out/rdc.log"
  if [ "${status[$case]}" -ne "${expected[$case]}" ]; then
    echo "rdc selftest: the $case copy gave exit ${status[$case]}, expected ${expected[$case]}"
    result=1
  fi
done
if ! grep -q '^registers whose next state depends on them: [1-9]' "$work/selftest/mutant/out/rdc.log"; then
  echo "rdc selftest: the mutant copy lists no register whose next state depends on those flops"
  result=1
fi
echo "rdc selftest: run time $((SECONDS - started)) s"
[ $result -eq 0 ] || fail "selftest"
echo "rdc selftest: PASS"
