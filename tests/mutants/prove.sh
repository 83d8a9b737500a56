#!/usr/bin/env bash
# usage: tests/mutants/prove.sh [-j JOBS] mutant.patch ...
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
work=$root/build/mutants/proofs
seconds=${PROOF_SECONDS:-3600}
jobs=1
if [ "${1:-}" = -j ]; then
  jobs=$2
  shift 2
fi

fail() { echo "proofs: $*"; echo "proofs: FAIL"; exit 1; }
for tool in yosys yosys-abc patch python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
yosys -p "help read_slang" >/dev/null 2>&1 || fail "yosys has no slang frontend"
[ $# -gt 0 ] || fail "no mutant patch given"
for file in "$here/clock_rule.v" "$here/sg13g2_slgcp_1.sv" "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
            "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$root/design.json" "$@"; do
  [ -f "$file" ] || fail "missing $file"
done

sources=$(python3 -c '
import json, sys
print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# the data path and the memories are cut out of both copies: each output
# of theirs becomes an input shared by the copies, and each input of theirs
# an output that the miter compares
cut_modules="xpic_sram_2p xpic_deskew xpic_ffe xpic_fb_tail xpic_dfe_loop xpic_lms"
cut_cells="u_deskew u_deskew_x u_deskew_y u_ffe u_fb_tail u_dfe_loop u_lms u_capture_x u_capture_y"

# one copy of xpic with the clock rule bound in, scan off
load() {
  local copy=$1 files=() boxes=() cells=()
  for file in $sources; do
    files+=("$2/$copy/$file")
  done
  for module in $cut_modules RM_IHPSG13_2P_256x32_c2_bm_bist clock_rule; do
    boxes+=(--blackboxed-module "$module")
  done
  for cell in $cut_cells; do
    cells+=("xpic/$cell")
  done
  cat <<EOF
read_slang --threads 1 --top xpic -v $kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v -v $kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ${boxes[*]} $here/sg13g2_slgcp_1.sv ${files[*]} $2/bind.sv
read_verilog -sv -formal -overwrite $here/clock_rule.v
hierarchy -top xpic
proc
select -assert-count ${#cells[@]} ${cells[*]}
expose -evert ${cells[*]}
hierarchy -top xpic
flatten
select -assert-none t:xpic_* t:RM_*
select -assert-count 1 t:\$assume t:\$check
delete -port xpic/w:scan_en xpic/w:test_mode
cd xpic
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd ..
opt_clean
rename xpic $copy
design -stash $copy
EOF
}

prove() {
  local patch=$1 name dir
  name=$(basename "$patch" .patch)
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/gold" "$dir/gate"
  cp -r "$root/rtl" "$dir/gold/"
  cp -r "$root/rtl" "$dir/gate/"
  patch -s -p1 -N -d "$dir/gate" < "$patch" > "$dir/patch.log" 2>&1 || { echo "FAIL  $name: the patch does not apply"; return 1; }
  ! diff -rq "$dir/gold/rtl" "$dir/gate/rtl" >/dev/null || { echo "FAIL  $name: the patch changes nothing"; return 1; }
  for module in $cut_modules; do
    if ! cmp -s "$dir/gold/rtl/$module.sv" "$dir/gate/rtl/$module.sv"; then
      echo "FAIL  $name: the patch changes $module, which the proof cuts out"
      return 1
    fi
  done

  cat > "$dir/bind.sv" <<EOF
module clock_rule (input logic clk, input logic aclk);
endmodule

bind xpic clock_rule u_clock_rule (.clk (clk), .aclk (aclk));
EOF

  # from a start of zeros, with the inputs and the clocks shared
  { load gold "$dir"; load gate "$dir"; cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
clk2fflogic
opt_clean
setundef -zero -init
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit -map $dir/miter.map $dir/miter.aig
EOF
  } > "$dir/miter.ys"
  if ! timeout 600 yosys -q -l "$dir/yosys.log" "$dir/miter.ys" > /dev/null 2>&1; then
    echo "FAIL  $name: the miter was not built, see $dir/yosys.log"
    return 1
  fi

  local started=$SECONDS code=0
  # dprove writes an unsolved miter into the current folder
  (cd "$dir" && timeout $((seconds + 600)) yosys-abc -c "read_aiger miter.aig; fold; strash; print_stats; dprove -T $seconds; write_cex -a cex.aiw") \
    > "$dir/abc.log" 2>&1 || code=$?
  local took=$((SECONDS - started))
  if grep -q '^Networks are equivalent\.' "$dir/abc.log" && ! grep -qi 'not equivalent\|undecided' "$dir/abc.log"; then
    echo "proved  $name: equivalent at the ports ($took s)"
    return 0
  elif grep -qi 'not equivalent' "$dir/abc.log"; then
    echo "FAIL  $name: not equivalent, $(grep -m 1 'was asserted in frame' "$dir/abc.log" || echo 'no frame given') ($took s, see $dir/abc.log)"
  elif [ "$code" -eq 124 ]; then
    echo "FAIL  $name: undecided, stopped after $took s"
  else
    echo "FAIL  $name: undecided (exit $code, $took s, see $dir/abc.log)"
  fi
  return 1
}

mkdir -p "$work"
started=$SECONDS
for patch in "$@"; do
  rm -f "$work/$(basename "$patch" .patch).result"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  prove "$patch" > "$work/$(basename "$patch" .patch).result" &
done
wait || true

failures=0
for patch in "$@"; do
  result=$work/$(basename "$patch" .patch).result
  if [ -s "$result" ]; then
    cat "$result"
  else
    echo "FAIL  $(basename "$patch" .patch): no result"
  fi
  grep -q '^proved ' "$result" 2>/dev/null || failures=$((failures + 1))
done
echo "proofs: $(($# - failures)) of $# proved, $((SECONDS - started)) s"
[ "$failures" -eq 0 ] || { echo "proofs: FAIL"; exit 1; }
echo "proofs: PASS"
