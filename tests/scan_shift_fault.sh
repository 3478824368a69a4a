#!/usr/bin/env bash
# Scan shift check against a planted fault
set -euo pipefail

good_netlist=${1:-$(python3 scripts/check_common.py final aida_lane v)}
work=$(python3 scripts/check_common.py out fault/scan_shift)
rm -rf "$work" && mkdir -p "$work"

# Tie the scan enable of the first scan flop low, as if its scan_en buffer were lost
echo "fault: tying the scan enable of the first scan flop in $good_netlist to 0"
awk '!done && /^ *SDF/ { flop = 1 } flop && !done && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1 } { print }' \
  "$good_netlist" > "$work/aida_lane.v"
if cmp -s "$good_netlist" "$work/aida_lane.v"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect the check to fail on a chain that no longer shifts
if ${MAKE:-make} --no-print-directory check-scan-aida_lane SCAN_NETLIST="$work/aida_lane.v" SCAN_OUT="$work/out" > "$work/log" 2>&1; then
  tail -n 20 "$work/log"
  echo "fault: the scan shift check passed a flop that captures its functional input"
  exit 1
fi
grep -q "^FAIL  chain [0-9]* FAIL" "$work/log" || { tail -n 20 "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the scan shift check caught the flop that leaves its chain"
