#!/usr/bin/env bash
# DRC marker check against a planted fault
set -euo pipefail

violations=${1:?drc/violations.txt of the top sign-off run}
top_def=${2:?the top final DEF}
lane_def=${3:?the lane final DEF}
fe_def=${4:?the front-end final DEF}
for file in "$violations" "$top_def" "$lane_def" "$fe_def"; do
  [ -f "$file" ] || { echo "fault: missing input $file, so no marker was planted"; exit 1; }
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Add one marker of the rule in the channel, away from every macro
echo "fault: an M4.W.3 marker at 200.000 150.000 um, in the channel"
cp "$violations" "$work/bad.txt"
echo "M4.W.3 200.000 149.952 200.000 150.048" >> "$work/bad.txt"
if python3 scripts/check_drc_markers.py --violations "$work/bad.txt" --top-def "$top_def" --lane-def "$lane_def" --fe-def "$fe_def" > "$work/log"; then
  cat "$work/log"
  echo "fault: the marker check passed a marker off the macros"
  exit 1
fi
grep -q "1 of .* markers lie off the memory macros (first at 200.000 149.952 um)" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
echo "fault: the marker check caught the marker in the channel"
