#!/bin/bash
# Four-state check of the RTL with the sky130 wrappers: no control output is unknown after reset.
# usage: scripts/xcheck.sh [DESIGN_ROOT]   (a folder whose rtl/ replaces the repository's)
set -euo pipefail

REPO=$(cd "$(dirname "$0")/.." && pwd)
ROOT=$(cd "${1:-$REPO}" && pwd)
OUT=$REPO/build/xcheck
CELLS=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "XCHECK FAIL $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$ROOT/designs/puffin_tof.json"; do
  [ -f "$file" ] || fail "missing $file"
done

# RTL from the design's file list, the kit's clock gate and the bench's memory model
mapfile -t RTL < <(python3 -c 'import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)' "$ROOT/designs/puffin_tof.json")
SOURCES=()
for name in "${RTL[@]}"; do
  [ -f "$ROOT/$name" ] || fail "missing $ROOT/$name"
  SOURCES+=("$ROOT/$name")
done

mkdir -p "$OUT"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s xcheck_tb -o "$OUT/xcheck.vvp" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "${SOURCES[@]}" \
  "$REPO/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$REPO/tests/xcheck_tb.sv" \
  > "$OUT/compile.log" 2>&1 || { tail -20 "$OUT/compile.log"; fail "iverilog could not build the bench"; }

# run
timeout 300 vvp -n "$OUT/xcheck.vvp" > "$OUT/run.log" 2>&1 || true
grep "XCHECK FAIL" "$OUT/run.log" || true
grep "^xcheck:" "$OUT/run.log" || fail "the run did not end (log in $OUT/run.log)"
if grep -q "XCHECK FAIL" "$OUT/run.log" || ! grep -q "^XCHECK PASS" "$OUT/run.log"; then
  fail "unknown or wrong control outputs (log in $OUT/run.log)"
fi
echo "XCHECK PASS"
