#!/usr/bin/env bash
# Floorplan check against a planted fault
set -euo pipefail

good_def=${1:?routed or placed lane DEF}
floorplan_def=${2:?lane floorplan DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Turn one copy-0 macro so that its pins face the die edge
echo "fault: turning u_bank0.u_copy0 to orientation N"
sed -E 's/^( *- u_bank0\.u_copy0 fakeregfile_64x64 \+ (FIXED|PLACED) \( [0-9-]+ [0-9-]+ \)) FN ;/\1 N ;/' "$good_def" > "$work/bad.def"
if cmp -s "$good_def" "$work/bad.def"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect the check to fail on exactly that point
if python3 scripts/check_floorplan.py aida_lane "$work/bad.def" --floorplan "$floorplan_def" --no-chains > "$work/log"; then
  cat "$work/log"
  echo "fault: the floorplan check passed a turned macro"
  exit 1
fi
grep -q "u_bank0.u_copy0 stands in the west stack" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
echo "fault: the floorplan check caught the turned macro"
