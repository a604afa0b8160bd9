#!/usr/bin/env bash
set -euo pipefail
if [[ $# -gt 1 ]]; then
  echo "usage: scripts/scan_flush.sh [NETLIST]   (default: written from build/puffin_tof/4_scan.odb)"
  exit 2
fi

build=build/puffin_tof
work=$build/scan_flush
chains=$build/reports/scan_chains.txt
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

for tool in openroad verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v scripts/scan_flush_tb.sv; do
  [[ -f $file ]] || fail "$file is missing"
done

# NETLIST
if [[ $# -ge 1 ]]; then
  netlist=$1
  [[ -f $netlist ]] || fail "$netlist is missing"
else
  [[ -f $build/4_scan.odb ]] || fail "$build/4_scan.odb is missing"
  netlist=$work/puffin_tof_scan.v
  echo "read_db $build/4_scan.odb
write_verilog $netlist" > "$work/write_netlist.tcl"
  timeout 600 openroad -threads 4 -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "write_verilog failed, see $work/write_netlist.log"
fi

# CHAIN LENGTHS
# The bench drives scan_in at the falling edge, so it cannot time a chain that
# starts with a falling-edge flip-flop.
plusargs=$(awk '
  $1 ~ /^[0-9]+$/ && NF >= 7 {
    if ($4 != 0) { print "falling " $1; exit }
    printf "+length%d=%d ", $1, $3; count++
  }
  END { if (count != 8) print "count " count }' "$chains")
case $plusargs in
  falling*) fail "chain ${plusargs#falling } has falling-edge flip-flops" ;;
  *count*) fail "$chains does not list 8 chains" ;;
esac

# BUILD AND RUN
# The cell models are the kit's functional ones, with zero delay. The C++ is
# compiled without optimization: that builds in a tenth of the time, and the run
# takes seconds either way. The SRAM model's port check is left out, since its
# change-triggered blocks made chains 1 to 6 of route-15 shift 6 to 37 stages short
# in Verilator, and the flush writes no memory.
rm -rf "$work/obj"
timeout 900 verilator --binary --timing -j 4 --Mdir "$work/obj" -o scan_flush \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  -DFUNCTIONAL -DUNIT_DELAY= -DSRAM_NO_PORT_CHECK --top-module scan_flush_tb \
  scripts/scan_flush_tb.sv "$netlist" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$work/build.log" 2>&1 ||
  fail "the bench did not build, see $work/build.log"

status=0
timeout 300 "$work/obj/scan_flush" +verilator+seed+1 +verilator+rand+reset+2 $plusargs \
  > "$work/run.log" 2>&1 || status=$?
grep "^chain \|^SCAN FLUSH" "$work/run.log" || true
if [[ $status -ne 0 ]] || ! tail -5 "$work/run.log" | grep -q "^SCAN FLUSH PASS"; then
  fail "see $work/run.log (exit $status)"
fi
