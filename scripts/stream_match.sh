#!/bin/bash
# Trigger-word stream of the sustained workload, compared word for word and cycle for cycle between a
# sky130 netlist and the IHP SG13G2 reference netlist.
# usage: scripts/stream_match.sh [SKY130_NETLIST]   (default build/puffin_tof/6_final.v)
set -euo pipefail

REPO=$(cd "$(dirname "$0")/.." && pwd)
SKY130_NETLIST=$(realpath -m "${1:-$REPO/build/puffin_tof/6_final.v}")
IHP_NETLIST=$REPO/build/puffin_tof_ihp/1_synth.v
OUT=$REPO/build/stream_match
JOBS=4

fail() {
  echo "STREAM FAIL $*"
  exit 1
}

: "${PDK_ROOT:?PDK_ROOT is not set}"
SKY130_LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
IHP_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
IHP_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SKY130_SRAM=$REPO/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

for tool in verilator yosys python3 make; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$SKY130_NETLIST" "$IHP_NETLIST" "$SKY130_LIB" "$IHP_LIB" "$SKY130_SRAM" \
    "$IHP_SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$IHP_SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$OUT"

# CELL MODELS
# Verilator runs the kits' sequential UDPs as blocking updates, so a flip-flop chain shifts through in one
# edge. The cells are therefore written from Liberty, whose flip-flops Yosys gives as non-blocking
# processes. The integrated clock gates have only a statetable there (latch on GATE | SCE while CLK is
# low, GCLK = CLK & latch), so they are written out below.
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $SKY130_LIB; write_verilog -noattr $OUT/sky130_cells.v" \
  > "$OUT/sky130_cells.log" 2>&1 || fail "Yosys could not read $SKY130_LIB"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $IHP_LIB; write_verilog -noattr $OUT/ihp_cells.v" \
  > "$OUT/ihp_cells.log" 2>&1 || fail "Yosys could not read $IHP_LIB"

for cell in sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4 sg13g2_slgcp_1; do
  cat << EOF
module $cell (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$OUT/clock_gates.v"

# Physical cells (taps, fills) have no Liberty function; instances without connections get an empty
# module, and any other cell without a model stops the run.
stubs() {
  python3 - "$@" << 'EOF'
import re
import sys

netlist, out, *models = sys.argv[1:]
defined = set()
for name in models:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))
text = open(netlist).read()
used = {}
for cell, ports in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.M | re.S):
    if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
        continue
    used.setdefault(cell, set()).add(bool(ports.strip()))
with open(out, "w") as handle:
    for cell in sorted(used):
        if cell in defined:
            continue
        if True in used[cell]:
            sys.exit("no model for cell %s" % cell)
        handle.write("module %s;\nendmodule\n" % cell)
EOF
}
stubs "$SKY130_NETLIST" "$OUT/sky130_stubs.v" "$OUT/sky130_cells.v" "$OUT/clock_gates.v" "$SKY130_SRAM" \
  || fail "cells of $SKY130_NETLIST without a model"
stubs "$IHP_NETLIST" "$OUT/ihp_stubs.v" "$OUT/ihp_cells.v" "$OUT/clock_gates.v" \
  "$IHP_SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" || fail "cells of $IHP_NETLIST without a model"

# BUILDS
# One Verilator build per netlist, one after the other with at most four jobs each.
build() {
  local name=$1
  shift
  echo "building the bench on $name"
  verilator --binary --timing -j $JOBS --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-assign fast --x-initial unique -O1 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$OUT/$name" --top-module puffin_tof_tb \
    -o bench "$@" "$REPO/tb/puffin_tof_tb.sv" > "$OUT/$name.build.log" 2>&1 \
    || { tail -20 "$OUT/$name.build.log"; fail "Verilator could not build the bench on $name"; }
}
build sky130 "$OUT/sky130_cells.v" "$OUT/clock_gates.v" "$OUT/sky130_stubs.v" "$SKY130_SRAM" "$SKY130_NETLIST"
build ihp "$OUT/ihp_cells.v" "$OUT/clock_gates.v" "$OUT/ihp_stubs.v" "$IHP_SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$IHP_SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$IHP_NETLIST"

# RUNS
# Flip-flops and memories start from random contents, and the bench must pass on each netlist.
cd "$REPO"
for name in sky130 ihp; do
  timeout 1800 "$OUT/$name/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload +trace +period_ns=12.475 \
    > "$OUT/$name.run.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$OUT/$name.run.log" || grep -q "BENCH FAIL" "$OUT/$name.run.log"; then
    grep -m 5 "BENCH FAIL" "$OUT/$name.run.log" || tail -5 "$OUT/$name.run.log"
    fail "the workload fails on $name"
  fi
  grep "^TRG " "$OUT/$name.run.log" > "$OUT/$name.trg" || true
done

# COMPARE
python3 - "$OUT/sky130.trg" "$OUT/ihp.trg" << 'EOF'
import sys

streams = []
for name in sys.argv[1:]:
    words = []
    for line in open(name):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "TRG":
            sys.exit("STREAM FAIL unparsed line in %s: %s" % (name, line.rstrip()))
        words.append((int(fields[1]), int(fields[2], 16)))
    streams.append(words)
sky130, ihp = streams
if not sky130 or not ihp:
    sys.exit("STREAM FAIL no trigger words (sky130 %d, IHP %d)" % (len(sky130), len(ihp)))
for index, (a, b) in enumerate(zip(sky130, ihp)):
    if a != b:
        sys.exit("STREAM MISMATCH word %d: sky130 cycle %d word %08x, IHP cycle %d word %08x"
                 % (index, a[0], a[1], b[0], b[1]))
if len(sky130) != len(ihp):
    sys.exit("STREAM MISMATCH sky130 gives %d words, IHP %d" % (len(sky130), len(ihp)))
first = min(cycle for cycle, word in sky130)
last = max(cycle for cycle, word in sky130)
print("%d trigger words compared" % len(sky130))
print("%d cycles compared, from cycle %d to %d" % (last - first + 1, first, last))
print("STREAM MATCH")
EOF
