#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# slew_passes.sh
# Slew passes after the ECO's last round, which write the final database
# ----------------------------------------------------------------------------
#
# Usage: slew_passes.sh INPUT VIOLATIONS GUIDE
#   INPUT       the last round's database, without .odb (under FLOW_BUILD)
#   VIOLATIONS  the router's violation report that INPUT was left with
#   GUIDE       the route guides that INPUT was routed with
#
# Each pass judges slew on its input's extraction (eco_slew.tcl). A pass that
# splits nets has eco_apply.tcl and eco_fix.tcl make and route the splits,
# and the next pass judges their routing in turn. The first input that needs
# no split, or the fourth pass's input, becomes final.odb, .def and .v when
# no pin is over the limit; any pin over it stops the flow with an error.

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: slew_passes.sh INPUT VIOLATIONS GUIDE" >&2
  exit 2
fi
build=${FLOW_BUILD:?FLOW_BUILD is not set}
logs=$build/logs
openroad=${OPENROAD:-openroad}
route_env=${ROUTE_ENV:-}
input=$1
violations=$2
guide=$3
passes=4

timed() {
  local name=$1
  shift
  /usr/bin/time -a -o "$logs/stage_times.txt" -f "$name %e s %M kB exit %x" "$@"
}

mkdir -p "$logs"
for pass in $(seq 1 $passes); do
  prefix=6_slew$pass
  rm -f "$build/${prefix}_slew.txt"
  ECO_INPUT=$input.odb ECO_PREFIX=$prefix \
    timed "$prefix" "$openroad" -no_init -exit -log "$logs/$prefix.log" flow/scripts/eco_slew.tcl
  status=$(cat "$build/${prefix}_slew.txt")
  if ! [[ $status =~ ^over\ ([0-9]+)\ worst\ ([0-9.]+)\ splits\ ([0-9]+)$ ]]; then
    echo "slew_passes: status of pass $pass not understood: $status" >&2
    exit 1
  fi
  over=${BASH_REMATCH[1]}
  worst=${BASH_REMATCH[2]}
  splits=${BASH_REMATCH[3]}
  echo "slew pass $pass on $input: $over pins over the limit (worst $worst ps), $splits nets split"
  if [ "$splits" -eq 0 ] || [ "$pass" -eq $passes ]; then
    if [ "$over" -ne 0 ]; then
      echo "slew_passes: $over pins over the limit on $input after pass $pass, worst $worst ps" >&2
      exit 1
    fi
    for ext in odb def v; do
      cp "$build/$input.$ext" "$build/final.$ext.new"
    done
    for ext in def v odb; do
      mv "$build/final.$ext.new" "$build/final.$ext"
    done
    echo "slew passes: final database from $input"
    exit 0
  fi
  export ECO_INPUT=$input.odb ECO_PREFIX=$prefix ECO_OUTPUT=$prefix \
    ECO_VIOLATIONS=$violations ECO_GUIDE=$guide
  timed "${prefix}_apply" env $route_env \
    "$openroad" -no_init -exit -log "$logs/${prefix}_apply.log" flow/scripts/eco_apply.tcl
  timed "${prefix}_fix" env $route_env \
    "$openroad" -no_init -exit -log "$logs/${prefix}_fix.log" flow/scripts/eco_fix.tcl
  unset ECO_INPUT ECO_PREFIX ECO_OUTPUT ECO_VIOLATIONS ECO_GUIDE
  input=$prefix
  violations=reports/${prefix}_fix_drc.rpt
  guide=${prefix}_fix.guide
done
