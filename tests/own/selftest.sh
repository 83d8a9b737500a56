#!/bin/bash
# Shows each outcome of tests/own/verdict.py once on made-up logs: open on
# listed rows, a failure that is not listed, a row under which the check
# passes, a row that names nothing, a failure without a FAIL line, a missing
# exit code and a failed sign-off verdict. Exits 1 if any case is judged
# other than written here.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

reset() {
  rm -rf "$work/own"; mkdir -p "$work/own"
  cat > "$work/own/clock-report.log" <<'LOG'
pass  clock_insertion_delay: clk insertion delay at slow 1.771 ns (at most 1.8)
FAIL  clock_register_skew: clk register skew at slow 0.327 ns (at most 0.3)
FAIL  loop_register_skew: loop register skew at slow 0.108 ns (at most 0.05)
clock_report: 2 failures
LOG
  echo 1 > "$work/own/clock-report.rc"
  echo "loop: worst slack 0.323 ns" > "$work/own/loop-report.log"
  echo 0 > "$work/own/loop-report.rc"
  printf 'xpic:drc:* a row of the sign-off command\nclock_register_skew 0.327 ns\nloop_register_skew 0.108 ns\n' > "$work/pending"
  echo "SIGNOFF PASS" > "$work/signoff.log"
}

# expect CODE TEXT NAME: the verdict exits with CODE and prints TEXT
expect() {
  local code=$1 text=$2 name=$3 got
  python3 "$here/verdict.py" "$work/own" clock-report loop-report --pending "$work/pending" \
    --signoff-log "$work/signoff.log" > "$work/out" 2>&1
  got=$?
  if [ "$got" = "$code" ] && grep -qF -- "$text" "$work/out"; then
    echo "pass  $name"
  else
    echo "FAIL  $name: exit $got, expected $code and '$text'"; sed 's/^/      /' "$work/out"
    failures=$((failures + 1))
  fi
}

reset
expect 0 "signoff: clock-report: open on clock_register_skew, loop_register_skew" "listed misses end open"
reset; sed -i '/^loop_register_skew/d' "$work/pending"
expect 1 "loop_register_skew failed and is not on the pending list" "a miss without its row fails"
reset; echo "clock_insertion_delay 1.771 ns" >> "$work/pending"
expect 1 "row clock_insertion_delay is pending, but clock_insertion_delay passed" "a row under which the check passes fails"
reset; echo "no_such_item a row" >> "$work/pending"
expect 1 "pending row no_such_item names no item of any own check" "a row that names nothing fails"
reset; echo 1 > "$work/own/loop-report.rc"
expect 1 "loop-report: FAIL: exit code 1 without a FAIL line" "a failure without a FAIL line fails"
reset; rm "$work/own/loop-report.rc"
expect 1 "loop-report: FAIL: no log or exit code" "a missing exit code fails"
reset; echo "SIGNOFF FAIL" > "$work/signoff.log"
expect 1 "signoff: sign-off command: SIGNOFF FAIL" "a failed sign-off fails"
reset; : > "$work/signoff.log"
expect 1 "signoff: sign-off command: no verdict line" "a sign-off log without a verdict fails"
reset; printf 'pass  clock_insertion_delay: x\nclock_report: 0 failures\n' > "$work/own/clock-report.log"; echo 0 > "$work/own/clock-report.rc"
sed -i '/skew/d' "$work/pending"
expect 0 "signoff: PASS" "all passed and no own row passes"

echo "verdict selftest: $failures failures"
[ "$failures" = 0 ]
