#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# slew_passes.sh
# Slew passes after the ECO's last round, which write the final database
# ----------------------------------------------------------------------------
#
# Usage: slew_passes.sh INPUT VIOLATIONS GUIDE [BEFORE PREVIOUS PREV_VIOLATIONS PREV_GUIDE]
#   INPUT       the last round's database, without .odb (under FLOW_BUILD)
#   VIOLATIONS  the router's violation report that INPUT was left with
#   GUIDE       the route guides that INPUT was routed with
#   BEFORE      the slack report that the last round wrote on its own input's
#               extraction (worst slack max and min, in ps)
#   PREVIOUS    that input, with PREV_VIOLATIONS and PREV_GUIDE as above
#
# Each pass judges slew on its input's extraction (eco_slew.tcl). A pass that
# splits nets has eco_apply.tcl and eco_fix.tcl make and route the splits,
# and the next pass judges their routing in turn. The first input that needs
# no split, or the fourth pass's input, becomes final.odb, .def and .v when
# no pin is over the limit; any pin over it stops the flow with an error.
#
# The last round's edits are judged by estimate before they are routed, and
# its reroute can leave timing worse than its input's (run33: repeaters on
# two wires of a path at +7.07 ps left it at -32.92 ps once routed). With
# BEFORE and PREVIOUS given, the first pass's extraction of INPUT is
# compared with BEFORE: when its setup slack is lower, or its hold slack is
# below zero and lower, the round is dropped and the passes start again from
# PREVIOUS.

set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 7 ]; then
  echo "usage: slew_passes.sh INPUT VIOLATIONS GUIDE [BEFORE PREVIOUS PREV_VIOLATIONS PREV_GUIDE]" >&2
  exit 2
fi
build=${FLOW_BUILD:?FLOW_BUILD is not set}
logs=$build/logs
openroad=${OPENROAD:-openroad}
route_env=${ROUTE_ENV:-}
input=$1
violations=$2
guide=$3
before=${4:-}
previous=${5:-}
previous_violations=${6:-}
previous_guide=${7:-}
passes=4

# worst setup and hold slack of a slack report, as "SETUP HOLD"; a report
# that is missing or lacks either line stops the flow
slacks() {
  local report=$1 setup hold
  if [ ! -f "$report" ]; then
    echo "slew_passes: no slack report $report" >&2
    return 1
  fi
  setup=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$report")
  hold=$(sed -n 's/^worst slack min \(-\{0,1\}[0-9][0-9.]*\)$/\1/p' "$report")
  if ! [[ $setup =~ ^-?[0-9]+(\.[0-9]+)?$ && $hold =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "slew_passes: slack report $report not understood" >&2
    return 1
  fi
  echo "$setup $hold"
}

timed() {
  local name=$1
  shift
  /usr/bin/time -a -o "$logs/stage_times.txt" -f "$name %e s %M kB exit %x" "$@"
}

mkdir -p "$logs"
pass=0
while [ $pass -lt $passes ]; do
  pass=$((pass + 1))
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
  if [ -n "$previous" ]; then
    read -r setup_before hold_before < <(slacks "$build/$before") || exit 1
    read -r setup_now hold_now < <(slacks "$build/reports/${prefix}_before.rpt") || exit 1
    echo "slew pass $pass: $input reads setup $setup_now ps and hold $hold_now ps, its round's input $previous $setup_before ps and $hold_before ps"
    if awk -v s="$setup_now" -v sb="$setup_before" -v h="$hold_now" -v hb="$hold_before" \
         'BEGIN { exit !((s < sb) || (h < 0 && h < hb)) }'; then
      echo "slew passes: the round that wrote $input is dropped; the passes start again from $previous"
      input=$previous
      violations=$previous_violations
      guide=$previous_guide
      previous=""
      pass=0
      continue
    fi
    previous=""
  fi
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
