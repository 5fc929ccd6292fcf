#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Build the testbench once and run every test
# ----------------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
tests="workload reset_core reset_ctl reset_links reset_start gating trunc recon retry sched_quiet axil models"

# Runs of the extra bench, which binds tb/rtwt_gate_probe.sv into the design
extra_tests="gate_idle mark_carry"

# Runs that read registers inside the design, built with RESET_CAPTURE
capture_tests="reset_capture"


mkdir -p "$build"
cd "$root"

# sched_far runs the far-behind cases of the sched_quiet run alone

case "${1:-}" in
  extra)   selected=$extra_tests ;;
  capture) selected=$capture_tests ;;
  "")      selected=$tests ;;
  *)       selected=$1 ;;
esac

# Build, with the probe only for the extra runs and the capture cases only
# for theirs
obj=obj
probe=
defines=
for test in $selected; do
  case " $extra_tests " in
    *" $test "*) obj=obj_extra; probe=tb/rtwt_gate_probe.sv ;;
  esac
  case " $capture_tests " in
    *" $test "*) obj=obj_capture; defines=-DRESET_CAPTURE ;;
  esac
done
rm -f "$build/$obj/bench"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module pewaukee_rtwt_tb -Irtl -Itb $defines \
    -f rtl/files.f -f sim/files.f -f tb/files.f $probe \
    -Mdir "$build/$obj" -o bench -j 4 > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs
status=0
total_start=$(date +%s.%N)
for test in $selected; do
  # reset_start powers up with every register at one
  start_state=
  if [ "$test" = reset_start ]; then
    start_state=+verilator+rand+reset+1
  fi
  start=$(date +%s.%N)
  "$build/$obj/bench" "+test=$test" "+period_ns=1.25" $start_state > "$build/$test.log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator adds its own report after the bench's last line
  last=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1)
  printf '%-12s %6.2f s  exit %d  %s\n' "$test" "$seconds" "$code" "${last:-no verdict}"
  grep '^FIGURE' "$build/$test.log"
  if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    status=1
  fi
done
printf 'total        %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
