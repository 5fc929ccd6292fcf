#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh
# Four-state reset simulation of the synthesized netlist
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/1_synth.v}
build=build/xcheck
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
[ -f "$netlist" ] || { echo "XCHECK FAIL no netlist $netlist"; exit 1; }

# Kit models carry RVT names: the LVT and SLVT copies are renamed run-time
# copies without the shared primitives
cat "$cells"/asap7sc7p5t_*_RVT_*.v > "$build/cells_R.v"
for vt in L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$build/cells_R.v" \
    | awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' > "$build/cells_${vt}.v"
done

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.v "$netlist" \
  "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" \
  sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; echo "XCHECK FAIL compile"; exit 1; }

vvp -n "$build/xcheck.vvp" | tee "$build/run.log"
grep -q "^XCHECK PASS" "$build/run.log"
