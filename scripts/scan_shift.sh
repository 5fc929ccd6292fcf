#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh
# Shift simulation through every scan chain
# ----------------------------------------------------------------------------

# Icarus is used because the kit's cell models are built on UDP tables, which
# Verilator does not read.

set -uo pipefail
cd "$(dirname "$0")/.."

database=${1:-build/flow/3_place.odb}
build=build/scan
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

ended() {
  if [ "$1" -eq 124 ]; then
    echo "timed out"
  else
    echo "exit $1"
  fi
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$database" ] || fail "no database $database"
ls "$cells"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cells"

mkdir -p "$build"
rm -f "$build"/netlist.v "$build"/chains.txt "$build"/lengths.hex "$build"/scan_flops.txt "$build"/cells_*.v \
  "$build"/scan_shift.vvp "$build"/*.log

# ----------------------------------------------------------------------------
# Netlist and chain order
# ----------------------------------------------------------------------------

SCAN_DB=$database SCAN_BUILD=$build timeout 600 openroad -no_init -exit scripts/scan_shift.tcl \
  > "$build/netlist.log" 2>&1
status=$?
grep "^SCAN trace" "$build/netlist.log"
if [ $status -ne 0 ] || [ ! -s "$build/netlist.v" ] || [ ! -s "$build/lengths.hex" ] || [ ! -s "$build/scan_flops.txt" ]; then
  tail -5 "$build/netlist.log"
  fail "netlist from $database, openroad $(ended $status)"
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's flops switch with no delay, so once the clock tree is built a flop
# whose clock passes more buffers could take its neighbour's new value on the
# same edge. Each flop and latch output gets 10 ps of delay in the copies.
# Icarus skips the specify blocks but still evaluates the gates that only feed
# their conditions, so the copies drop both and take the delayed_ nets straight
# from the pins. That saves about 40% of the run time.
cat "$cells"/asap7sc7p5t_*_RVT_*.v \
  | awk '/\/\/ Additional timing gates/ || /^[ \t]*specify/ {skip=1} /^endmodule/ {skip=0} !skip {print}' \
  | sed -E -e 's/\bdelayed_(D|SE|SI|CLK|ENA|RESETN|SETN)\b/\1/g' \
           -e 's/^([ \t]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$build/cells_R.v"
grep -q "buf #0.01 (QN, int_fwire_IQN)" "$build/cells_R.v" || fail "no flop output found to delay in the cell models"
if grep -Eq "\bdelayed_[A-Z]+\b" "$build/cells_R.v"; then
  fail "cell models use a delayed_ net that is not renamed"
fi

# The LVT and SLVT copies are renamed RVT models without the shared primitives
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$build/cells_R.v" \
    | awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' > "$build/cells_${vt}.v"
done

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

timeout 900 iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.v \
  "$build/netlist.v" "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" \
  sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
  > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$build/compile.log"
  fail "compile, iverilog $(ended $status)"
fi

# A port of the wrong width is only a warning in Icarus
if grep "warning: Port" "$build/compile.log"; then
  fail "testbench and netlist ports differ"
fi

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

timeout 1800 vvp -n "$build/scan_shift.vvp" +lengths="$build/lengths.hex" +scan_flops="$(cat "$build/scan_flops.txt")" \
  > "$build/run.log" 2>&1
status=$?
grep "^SCAN" "$build/run.log"
if [ $status -ne 0 ]; then
  tail -5 "$build/run.log"
  fail "simulation, vvp $(ended $status)"
fi
if [ "$(grep -c "^SCAN chain" "$build/run.log")" -ne 20 ]; then
  fail "$(grep -c "^SCAN chain" "$build/run.log") chain results, 20 expected"
fi
grep -q "^SCAN PASS" "$build/run.log" && exit 0
grep -q "^SCAN FAIL" "$build/run.log" || echo "SCAN FAIL simulation ended without a result"
exit 1
