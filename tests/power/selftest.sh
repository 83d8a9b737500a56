#!/usr/bin/env bash
# usage: tests/power/selftest.sh power_work_folder stage variant
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
[ $# -eq 3 ] || { echo "usage: tests/power/selftest.sh power_work_folder stage variant"; exit 2; }
work=$(cd "$1" && pwd) || exit 1
stage=$2
variant=$3
for file in activity.vcd windows/windows.tsv windows/traffic.vcd report/report_traffic.txt; do
  [ -f "$work/$file" ] || { echo "power selftest: no $work/$file, run make -f flow/Makefile power-report first"; exit 1; }
done
scratch=$work/selftest
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect name pattern command...: the command must fail and print pattern
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$pattern" "$scratch/$name.log"; then
    echo "caught: $name: $(grep -m1 -- "$pattern" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "MISSED: $name (exit $status, see $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

tables() {
  python3 "$root/flow/scripts/power_tables.py" "$1" "$2" "$scratch/out_$3" --bench "${4:-$work/bench.log}" \
    --stage "$stage" --variant "$variant"
}

copy_report() {
  mkdir -p "$scratch/$1" "$scratch/out_$1"
  cp "$work"/report/*.tsv "$work"/report/*.txt "$scratch/$1/"
}

# a netlist that does not exist
expect missing_database "missing" "$here/run.sh" "$scratch/none.odb" "$scratch/run"

# activity cut off inside its header
head -n 1000 "$work/activity.vcd" > "$scratch/cut.vcd"
mkdir -p "$scratch/cut"
expect cut_activity "no \$enddefinitions" python3 "$here/windows.py" "$scratch/cut.vcd" "$scratch/cut"

# a stray line in a power report
copy_report stray
echo "Macro  unparsed" >> "$scratch/stray/report_traffic.txt"
expect stray_line "unparsed line" tables "$scratch/stray" "$work/windows/windows.tsv" stray

# a report file missing
copy_report missing
rm "$scratch/missing/annotation_idle_end.txt"
expect missing_report "No such file" tables "$scratch/missing" "$work/windows/windows.tsv" missing

# a workload run that failed
copy_report bench
grep -v '^BENCH PASS$' "$work/bench.log" > "$scratch/bench.log"
echo "BENCH FAIL workload: 1 checks failed" >> "$scratch/bench.log"
expect bench_failed "did not end in BENCH PASS" tables "$scratch/bench" "$work/windows/windows.tsv" bench "$scratch/bench.log"

# windows that do not add up to the run
copy_report windows
sed 's/^traffic\t\([0-9]*\)\t\([0-9]*\)\t\([0-9]*\)/traffic\t\1\t\2\t1\3/' "$work/windows/windows.tsv" > "$scratch/windows.tsv"
expect window_sum "window durations add to" tables "$scratch/windows" "$scratch/windows.tsv" windows

# the traffic activity under a scope that the netlist does not have, read
# by openroad: too few pins annotated
mkdir -p "$scratch/scope/windows"
ln -s "$work/activity.vcd" "$scratch/scope/activity.vcd"
for window in idle_start idle_end; do
  ln -s "$work/windows/$window.vcd" "$scratch/scope/windows/$window.vcd"
done
cp "$work/windows/windows.tsv" "$scratch/scope/windows/"
ln -s "$work/bench.log" "$scratch/scope/bench.log"
sed 's/^\( *\$scope module \)dut \$end/\1other $end/' "$work/windows/traffic.vcd" > "$scratch/scope/windows/traffic.vcd"
expect damaged_activity "below 95%" make --no-print-directory -f "$root/flow/Makefile" power-tables \
  STAGE="$stage" VARIANT="$variant" POWER_WORK="$scratch/scope" POWER_REPORTS="$scratch/scope/reports"

rm -f "$scratch/scope/windows/traffic.vcd"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
