#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# compare_builds.sh
# Stage-by-stage comparison of two flow builds
# ----------------------------------------------------------------------------

# Usage: scripts/compare_builds.sh FIRST/build/flow SECOND/build/flow [STAGE...]
# Each stage's output is reduced to text without time stamps and hashed: a
# database through DEF written in a fresh session, a SPEF without its *DATE
# line, a netlist without Yosys's source attributes (they hold the checkout's
# path), a GDS by KLayout's layout comparison, the rest as they are. A stage
# whose output is missing from either build counts as different.

set -uo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "usage: $0 FIRST_FLOW_DIR SECOND_FLOW_DIR [STAGE...]"; exit 2; }
first=$1
second=$2
shift 2

stages=${*:-"1_synth.v 2_floorplan.odb 2_scan.odb 3_global.odb 3_stitch.odb 3_place.odb \
4_tree.odb 4_cts.odb 5_global.odb 5_route.guide 5_route.odb \
6_eco_swaps.txt 6_eco_edits.txt 6_eco.guide 6_eco1.odb 6_eco2_swaps.txt 6_eco2_edits.txt 6_eco2.odb 6_eco3_edits.txt 6_eco3.odb final.odb final.def final.v 6_eco_final.spef final.gds \
views/pewaukee_rtwt.lef views/pewaukee_rtwt_slow.lib views/pewaukee_rtwt_slow_min.lib \
views/pewaukee_rtwt_fast.lib views/pewaukee_rtwt_fast_min.lib \
views/pewaukee_rtwt_func.sdc views/pewaukee_rtwt_shift.sdc views/pewaukee_rtwt.v \
views/pewaukee_rtwt_slow.spef views/pewaukee_rtwt_fast.spef"}

work=$(mktemp -d /tmp/compare_builds.XXXXXX)
trap 'rm -rf "$work"' EXIT

# Text of one stage output, without time stamps
reduce() {
  local file=$1 out=$2
  case $file in
    *.odb)
      printf 'read_db %s\nwrite_def %s\n' "$file" "$out" > "$work/def.tcl"
      openroad -no_init -exit "$work/def.tcl" > "$out.log" 2>&1 && [ -s "$out" ] ;;
    *.spef)
      grep -v '^\*DATE' "$file" > "$out" ;;
    *.v)
      sed -E 's/\(\* src = "[^"]*" \*\) ?//g' "$file" > "$out" ;;
    *)
      cp "$file" "$out" ;;
  esac
}

same=0
different=0
for stage in $stages; do
  a=$first/$stage
  b=$second/$stage
  if [ ! -f "$a" ] || [ ! -f "$b" ]; then
    printf '%-34s MISSING\n' "$stage"
    different=$((different + 1))
    continue
  fi
  if [[ $stage == *.gds ]]; then
    if ${PYTHON_EXE:-python3} -c '
import sys, klayout.db as db
a, b = db.Layout(), db.Layout()
a.read(sys.argv[1]); b.read(sys.argv[2])
sys.exit(0 if db.LayoutDiff().compare(a, b) else 1)
' "$a" "$b"; then
      printf '%-34s SAME\n' "$stage"
      same=$((same + 1))
    else
      printf '%-34s DIFFERENT\n' "$stage"
      different=$((different + 1))
    fi
    continue
  fi
  name=$(echo "$stage" | tr '/' '_')
  if ! reduce "$a" "$work/first_$name" || ! reduce "$b" "$work/second_$name"; then
    printf '%-34s UNREADABLE\n' "$stage"
    different=$((different + 1))
    continue
  fi
  hash_a=$(sha256sum < "$work/first_$name" | cut -c1-16)
  hash_b=$(sha256sum < "$work/second_$name" | cut -c1-16)
  if [ "$hash_a" = "$hash_b" ]; then
    printf '%-34s SAME      %s\n' "$stage" "$hash_a"
    same=$((same + 1))
  else
    lines=$(diff "$work/first_$name" "$work/second_$name" | grep -c '^[<>]')
    printf '%-34s DIFFERENT %s %s, %s lines differ\n' "$stage" "$hash_a" "$hash_b" "$lines"
    diff "$work/first_$name" "$work/second_$name" | head -6 | sed 's/^/    /'
    different=$((different + 1))
  fi
done

echo "compare_builds: $same same, $different different"
[ "$different" -eq 0 ]
