#!/usr/bin/env bash
# SLVT share check against a planted fault
set -euo pipefail

good_netlist=${1:-$(python3 scripts/check_common.py final aida_lane v)}
work=$(python3 scripts/check_common.py out fault/slvt_share)
rm -rf "$work" && mkdir -p "$work"

# The lane as built passes
python3 scripts/check_slvt_share.py --level aida_lane --netlist aida_lane="$good_netlist" > "$work/good.log" 2>&1 \
  || { cat "$work/good.log"; echo "fault: the lane as built fails"; exit 1; }

# Turn every LVT cell of the lane into its SLVT twin
echo "fault: swapping every LVT cell in $good_netlist for SLVT"
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t)_L /\1_SL /' "$good_netlist" > "$work/aida_lane.v"
if cmp -s "$good_netlist" "$work/aida_lane.v"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect the lane's share to fail
if python3 scripts/check_slvt_share.py --level aida_lane --netlist aida_lane="$work/aida_lane.v" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the SLVT check passed a lane of SLVT cells"
  exit 1
fi
grep -q "^FAIL  aida_lane: .* above 25%" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the SLVT check caught the lane over its share"
