#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# legend.sh
# Colour legend below a layout picture
# ----------------------------------------------------------------------------

# Usage: scripts/legend.sh IN.png OUT.png 'COLOUR|LABEL' ...
# The colours are those of the GUI's highlight groups, drawn at full opacity;
# in the picture they are blended over the cells.

set -euo pipefail

[ $# -ge 3 ] || { echo "usage: $0 IN.png OUT.png 'COLOUR|LABEL' ..."; exit 2; }
input=$1
output=$2
shift 2
[ -f "$input" ] || { echo "legend: no picture $input"; exit 1; }

width=$(identify -format '%w' "$input")
columns=2
row_height=30
rows=$(( ($# + columns - 1) / columns ))
column_width=$(( width / columns ))

draw=()
index=0
for entry in "$@"; do
  colour=${entry%%|*}
  label=${entry#*|}
  [ "$colour" != "$entry" ] || { echo "legend: entry without a colour: $entry"; exit 1; }
  x=$(( (index % columns) * column_width + 12 ))
  y=$(( (index / columns) * row_height + 8 ))
  draw+=(-fill "$colour" -stroke black -draw "rectangle $x,$y $((x + 28)),$((y + 18))")
  draw+=(-stroke none -fill black -annotate "+$((x + 40))+$((y + 15))" "$label")
  index=$((index + 1))
done

convert "$input" \
  \( -size "${width}x$(( rows * row_height + 12 ))" xc:white -font DejaVu-Sans -pointsize 17 "${draw[@]}" \) \
  -append "$output"
