#!/usr/bin/env bash
# Flat timing check against a planted fault
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/flat_timing)
sdc=$(python3 scripts/check_common.py sdc aida_lane)
rm -rf "$work" && mkdir -p "$work"

# Cut the lane's core clock period to 600 ps
echo "fault: clk_core at 600 ps in a copy of $sdc"
sed -E 's/(create_clock -name clk_core -period )[0-9.]+/\1600/' "$sdc" > "$work/aida_lane.sdc"
if cmp -s "$sdc" "$work/aida_lane.sdc"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect negative setup slack on clk_core
if python3 scripts/check_flat_timing.py aida_lane --sdc "$work/aida_lane.sdc" --out "$work" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the flat timing check passed a period the lane cannot meet"
  exit 1
fi
grep -q "^FAIL  func setup slack of clk_core at SS is -" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the flat timing check caught the cut period"
