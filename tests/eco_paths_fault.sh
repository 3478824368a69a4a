#!/usr/bin/env bash
# Row-mask endpoint check against a planted fault
set -euo pipefail

work=build/checks/fault/eco_paths
rm -rf "$work" && mkdir -p "$work"

# Cut the lane's core clock period to 600 ps
echo "fault: clk_core at 600 ps in a copy of the lane's constraints"
sed -E 's/(create_clock -name clk_core -period )909/\1600/' flow/constraints/aida_lane.sdc > "$work/aida_lane.sdc"
if cmp -s flow/constraints/aida_lane.sdc "$work/aida_lane.sdc"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect negative setup slack on the partial sums of both revisions
if python3 scripts/check_eco_paths.py --sdc "$work/aida_lane.sdc" --out "$work" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the endpoint check passed a period the lane cannot meet"
  exit 1
fi
for revision in base rowmask; do
  grep -q "^FAIL  $revision partial_sum setup slack at SS is -" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
done
grep "^FAIL" "$work/log" | head -n 6
echo "fault: the endpoint check caught the cut period"
