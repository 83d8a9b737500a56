#!/usr/bin/env bash
# usage: tests/handoff/selftest.sh [handoff folder]
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
handoff=$(cd "${1:-$here/../../build/handoff}" && pwd) || exit 1
python=${PYTHON_EXE:-python3}
export PYTHON_EXE=$python
slow=slow_1p08V_125C
fast=fast_1p32V_m40C
work=$(mktemp -d /tmp/handoff-selftest.XXXXXX)
trap 'rm -rf "$work"' EXIT

# a folder of links to the views, in which one view is then replaced
views=$work/views
fresh() {
  local view
  rm -rf "$views"
  mkdir -p "$views/check"
  for view in "$handoff"/* "$handoff"/check/*; do
    [ -f "$view" ] && ln -s "$view" "$views/${view#$handoff/}"
  done
  rm -f "$views"/check/*.log "$views/check/passed"
}

# the undamaged views pass every check that a case below uses
fresh
"$here/run.sh" "$views" gds lef netlist pg_netlist spef_$slow liberty_$slow model_$slow model_$fast sdc_func loop \
  >"$work/baseline.log" || { cat "$work/baseline.log"; echo "selftest: the undamaged views fail"; exit 1; }

detected=0
missed=0
# case NAME CHECK FILE [PATTERN]: replaces FILE by the output of the command
# on stdin, which reads the original as $original, and expects CHECK to fail,
# with a problem that matches PATTERN where one is given
case_() {
  local name=$1 check=$2 file=$3 pattern=${4:-}
  fresh
  rm "$views/$file"
  original=$handoff/$file damaged=$views/$file bash -s
  if [ ! -s "$views/$file" ] || cmp -s "$handoff/$file" "$views/$file"; then
    echo "$name: the damage did not change $file"
    missed=$((missed + 1))
  elif "$here/run.sh" "$views" "$check" >"$work/$name.log" 2>&1; then
    echo "$name: NOT DETECTED by $check"
    missed=$((missed + 1))
  elif [ -n "$pattern" ] && ! grep -qE "^problem: .*$pattern" "$views/check/$check.log"; then
    echo "$name: $check failed, but with no problem that matches '$pattern'"
    missed=$((missed + 1))
  elif [ -n "$pattern" ]; then
    echo "$name: detected by $check: $(grep -m1 -E "^problem: .*$pattern" "$views/check/$check.log")" \
      "($(grep -cE "^problem: .*$pattern" "$views/check/$check.log") such problems)"
    detected=$((detected + 1))
  else
    echo "$name: detected by $check: $(grep -m1 -E '^(problem|Error|Warning|\[ERROR|\[WARNING)' "$views/check/$check.log")"
    detected=$((detected + 1))
  fi
}

case_ lef_pin_removed lef xpic.lef <<'DAMAGE'
awk '/^  PIN out_x_valid$/ {skip = 1} !skip {print} /^  END out_x_valid$/ {skip = 0}' "$original" >"$damaged"
DAMAGE

case_ lef_direction_flipped lef xpic.lef <<'DAMAGE'
awk '/^  PIN out_x_valid$/ {pin = 1} pin && /DIRECTION OUTPUT/ {sub("OUTPUT", "INPUT"); pin = 0} {print}' "$original" >"$damaged"
DAMAGE

case_ lef_obstruction_removed lef xpic.lef <<'DAMAGE'
awk '/^    LAYER Metal4 ;$/ {skip = 1; next} skip && /^    LAYER/ {skip = 0} !skip {print}' "$original" >"$damaged"
DAMAGE

case_ gds_label_removed gds xpic.gds <<'DAMAGE'
"$PYTHON_EXE" - <<'SCRIPT'
import os
import klayout.db as db
layout = db.Layout()
layout.read(os.environ["original"])
top = layout.cell("xpic")
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if shape.is_text() and shape.text_string == "out_x_valid":
            shape.delete()
layout.write(os.environ["damaged"])
SCRIPT
DAMAGE

case_ netlist_direction_flipped netlist xpic.v <<'DAMAGE'
sed 's/^ output out_x_valid;$/ input out_x_valid;/' "$original" >"$damaged"
DAMAGE

case_ pg_netlist_supply_open pg_netlist xpic_pg.v <<'DAMAGE'
sed '0,/\.VDD(VDD)/s//.VDD()/' "$original" >"$damaged"
DAMAGE

case_ liberty_direction_flipped liberty_$slow xpic_$slow.lib <<'DAMAGE'
awk '/pin\("out_x_valid"\)/ {pin = 1} pin && /direction : output/ {sub("output", "input"); pin = 0} {print}' "$original" >"$damaged"
DAMAGE

case_ liberty_pin_removed liberty_$slow xpic_$slow.lib <<'DAMAGE'
awk '/pin\("in_x_valid"\) \{/ {skip = 1; depth = 0} skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next} {print}' "$original" >"$damaged"
DAMAGE

# the fast model written with the slow corner's timing, as when both corners
# are loaded in one session
case_ model_from_slow_corner model_$fast xpic_$fast.lib <<DAMAGE
sed 's/library (xpic_$slow)/library (xpic_$fast)/' "$handoff/xpic_$slow.lib" >"\$damaged"
DAMAGE

# a hold constraint lowered by 50 ps, which makes the model optimistic
case_ model_hold_lowered model_$fast xpic_$fast.lib <<'DAMAGE'
"$PYTHON_EXE" - <<'SCRIPT'
import os
import re
text = open(os.environ["original"]).read()
hold = text.index("timing_type : hold_rising", text.index('pin("in_x_valid")'))


def lower(match):
    return 'values("%.5f")' % (float(match.group(1)) - 0.05)


text = text[:hold] + re.sub(r'values\("(-?[0-9.]+)"\)', lower, text[hold:], count=2)
open(os.environ["damaged"], "w").write(text)
SCRIPT
DAMAGE

# the fast model as write_timing_model gives it, without the margins
case_ model_without_margins model_$fast xpic_$fast.lib <<DAMAGE
cp "$handoff/check/xpic_${fast}_raw.lib" "\$damaged"
DAMAGE

# the slow model margined at the sign-off's drivers alone, which must fail on
# optimism at a driver point with buf_1 or buf_16 on some pin
case_ model_margined_at_buf_4 model_$slow xpic_$slow.lib 'buf_(1|16)[/:].* ns optimistic' <<DAMAGE
cp "$handoff/check/xpic_${slow}_signoff.lib" "\$damaged"
DAMAGE

case_ spef_direction_flipped spef_$slow xpic_$slow.spef <<'DAMAGE'
"$PYTHON_EXE" - <<'SCRIPT'
import os
names = {}
section = None
with open(os.environ["original"]) as original, open(os.environ["damaged"], "w") as damaged:
    for line in original:
        words = line.split()
        if words and words[0].startswith("*") and words[0][1:].isalpha():
            section = words[0]
        elif section == "*NAME_MAP" and len(words) == 2:
            names[words[0]] = words[1]
        elif section == "*PORTS" and len(words) >= 2 and names.get(words[0], words[0]) == "out_x_valid":
            line = line.replace(" O", " I", 1)
        damaged.write(line)
SCRIPT
DAMAGE

case_ sdc_output_delay_removed sdc_func xpic_func.sdc <<'DAMAGE'
grep -v 'set_output_delay .*\[get_ports {out_x_valid}\]' "$original" >"$damaged"
DAMAGE

case_ loop_fast_corner_removed loop xpic_loop.txt <<'DAMAGE'
grep -v 'at the fast corner' "$original" >"$damaged"
DAMAGE

echo "$detected detected, $missed not detected"
[ "$missed" -eq 0 ]
