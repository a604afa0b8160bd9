#!/bin/bash
# usage: scripts/read_back_views.sh [lef|netlist|liberty|sdc|gds|all]
# Run from the working folder that holds build/puffin_tof. LEF, NETLIST, PG_NETLIST, LIBERTY, SDC,
# SPEF and GDS name another file for a single check, and MODE and CORNER narrow liberty and sdc.
set -uo pipefail

VIEW=${1:-all}
BUILD=build/puffin_tof
OPENROAD="openroad -threads 4 -exit -no_init"
STA="sta -no_init -exit"
SCRIPT=$(dirname "$0")/read_back_views.tcl
failed=()

for tool in openroad sta; do
  command -v $tool > /dev/null || { echo "FAIL  $tool is not on PATH"; exit 1; }
done
: "${PDK_ROOT:?PDK_ROOT is not set}"
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${PYTHON_EXE:?PYTHON_EXE is not set}"

# A check passes only when it exits 0 after its closing line, so a crash part way fails it
run_check() {
  local name=$1
  shift
  echo "== $name"
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | grep "^PASS\|^FAIL\|^read-back\|^Error\|ERROR\|setup WNS"
  if [ $status -ne 0 ] || ! echo "$output" | grep -q "every item passed$"; then
    failed+=("$name")
  fi
}

check_gds() {
  GDS=${GDS:-$BUILD/6_final.gds} LEF_FILE=${LEF:-$BUILD/handoff/puffin_tof.lef} "$PYTHON_EXE" - << 'EOF'
import os
import re
import sys

import klayout.db as db

gds, lef = os.environ["GDS"], os.environ["LEF_FILE"]
failures = 0

def check(condition, message):
    global failures
    print(("PASS  " if condition else "FAIL  ") + message)
    failures += 0 if condition else 1

for path in (gds, lef):
    if not os.path.exists(path):
        print(f"FAIL  missing {path}")
        sys.exit(1)
text = open(lef).read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
pins = set(re.findall(r"^  PIN (\S+)$", text, re.M))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
check(tops == ["puffin_tof"], f"{gds}: one top cell puffin_tof ({', '.join(tops)})")
if tops == ["puffin_tof"]:
    top = layout.top_cell()
    box = top.dbbox()
    check(box.left >= 0 and box.bottom >= 0 and box.right <= width and box.top <= height
          and box.width() > 0.99 * width and box.height() > 0.99 * height,
          f"extent {box.width():.2f} x {box.height():.2f} um within the {width:g} x {height:g} um outline")
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.add(shape.text_string)
    missing = sorted(pins - labels)
    check(not missing, f"a label for each of the {len(pins)} abstract pins (missing: {missing[:8]})")
    empty = [cell.name for cell in layout.each_cell() if cell.name != "puffin_tof" and cell.is_empty()]
    check(not empty, f"no empty cell ({empty[:8]})")
print(f"read-back gds: {failures} failed" if failures else "read-back gds: every item passed")
sys.exit(1 if failures else 0)
EOF
}

case $VIEW in
  lef|all) run_check "abstract LEF" env CHECK=lef $OPENROAD "$SCRIPT" ;;&
  netlist|all)
    run_check "netlist" env CHECK=netlist SUPPLIES=0 NETLIST=${NETLIST:-$BUILD/6_final.v} $OPENROAD "$SCRIPT"
    run_check "netlist with supplies" env CHECK=netlist SUPPLIES=1 NETLIST=${PG_NETLIST:-$BUILD/handoff/puffin_tof_pg.v} $OPENROAD "$SCRIPT"
    ;;&
  liberty|all)
    for corner in ${CORNER:-ss tt ff}; do
      for mode in ${MODE:-func shift}; do
        run_check "timing model $mode $corner" env CHECK=liberty MODE=$mode CORNER=$corner $STA "$SCRIPT"
      done
    done
    ;;&
  sdc|all)
    for corner in ${CORNER:-ss tt ff}; do
      for mode in ${MODE:-func shift}; do
        run_check "hand-off SDC and SPEF $mode $corner" env CHECK=sdc MODE=$mode CORNER=$corner $STA "$SCRIPT"
      done
    done
    ;;&
  gds|all) run_check "GDS" check_gds ;;
  lef|netlist|liberty|sdc) ;;
  *) echo "FAIL  unknown view $VIEW"; exit 1 ;;
esac

if [ ${#failed[@]} -gt 0 ]; then
  echo "READ-BACK FAIL: ${failed[*]}"
  exit 1
fi
echo "READ-BACK PASS: $VIEW"
