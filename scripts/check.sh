#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check.sh
# Landing checks with a pass and fail count
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/check

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/check/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/check/$name.log"
    echo "== $name: PASS"
  else
    failed=$((failed + 1))
    tail -40 "build/check/$name.log"
    echo "== $name: FAIL"
  fi
}

# Reference model
step model python3 -m pytest -q tests

# Reset capture cases, which read registers inside the design and so stand
# outside the sign-off bench
step capture tb/run.sh capture

# Lock, design rules, bench, mutants and coverage
step signoff signoff run signoff/pewaukee_rtwt.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

# Flow through global placement, early sign-off, floorplan and scan targets
step place flow/ci_place.sh

echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
