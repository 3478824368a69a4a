#!/usr/bin/env bash
# Clock tree measurement against a planted fault
set -euo pipefail

work=build/checks/fault/clock_tree
rm -rf "$work" && mkdir -p "$work/sdc"

# Hold the lane's clock port at 0 in a copy of its constraints, so that no edge reaches a register
echo "fault: set_case_analysis 0 on clk_core in a copy of the lane's constraints"
cp flow/constraints/aida_lane.sdc "$work/sdc/aida_lane.sdc"
echo 'set_case_analysis 0 [get_ports clk_core]' >> "$work/sdc/aida_lane.sdc"

# Expect the measurement to find no clocked register and fail
if python3 scripts/check_clock_tree.py --sdc-dir "$work/sdc" --level aida_lane --out "$work" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the clock tree check passed a level whose registers no clock reaches"
  exit 1
fi
grep -q "^FAIL  aida_lane at SS: no clock reaches a register" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL\|^BROKEN" "$work/log" | head -n 3
echo "fault: the clock tree check caught the unclocked level"

# Give the top's clock 200 ps of source latency in a copy of its constraints, declare no buffer as placed by design
# and state a wrong offset for the front end
echo "fault: 200 ps of source latency on clk_core at the top, no designed chains, the front end's offset at -200 ps"
cp flow/constraints/aida_mvu.sdc "$work/sdc/aida_mvu.sdc"
echo 'set_clock_latency -source 200 [get_clocks clk_core]' >> "$work/sdc/aida_mvu.sdc"
if python3 scripts/check_clock_tree.py --sdc-dir "$work/sdc" --level aida_mvu --corner ss --offset u_fe=-200 \
  --out "$work/top" > "$work/top.log" 2>&1; then
  cat "$work/top.log"
  echo "fault: the clock tree check passed a top whose insertion, chains and skew are all wrong"
  exit 1
fi
for key in clock_chain clock_skew; do
  grep -q "^FAIL .*\[$key\]" "$work/top.log" || { cat "$work/top.log"; echo "fault: no $key failure"; exit 1; }
done
# The insertion target is open in the pending list, at a figure that the planted latency exceeds, so it fails
grep -Eq "^FAIL  clk_core insertion reaches [6-9][0-9][0-9]\.[0-9] ps at SS, over 450 ps, worse than the [0-9.]+ ps that clock_insertion lists" "$work/top.log" \
  || { cat "$work/top.log"; echo "fault: the planted insertion did not fail beyond the listed figure"; exit 1; }
grep -E "^(FAIL|OPEN)" "$work/top.log" | head -n 6
echo "fault: the clock tree check caught the late, chained and skewed top"
