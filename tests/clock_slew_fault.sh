#!/usr/bin/env bash
# Clock-path slew check against a planted fault
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/clock_slew)
lane_sdc=$(python3 scripts/check_common.py sdc aida_lane)
rm -rf "$work" && mkdir -p "$work/sdc"
cp flow/constraints/*.sdc "$work/sdc/"

# Limit the lane's clock-path slew to 20 ps, which its tree cannot meet
echo "fault: set_max_transition 20 -clock_path in a copy of $lane_sdc"
echo 'set_max_transition 20 -clock_path [all_clocks]' >> "$work/sdc/$(basename "$lane_sdc")"

# Expect the measured slews to fail the limit
if python3 scripts/check_clock_slew.py --sdc-dir "$work/sdc" --level aida_lane --base-only --out "$work" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the clock slew check passed a limit that the tree cannot meet"
  exit 1
fi
grep -q "^FAIL  aida_lane func at SS: [0-9]* pins of clk_core over 20.0 ps" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the clock slew check caught the pins over the limit"
