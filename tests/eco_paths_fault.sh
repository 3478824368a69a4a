#!/usr/bin/env bash
# Row-mask endpoint check against a planted fault
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/eco_paths)
sdc=$(python3 scripts/check_common.py sdc aida_lane)
rm -rf "$work" && mkdir -p "$work/logs"

# Judge logs of a lane whose partial sums close at +6.4 ps and whose base slot valid flops keep +18.2 ps: the
# 1.1 GHz grade holds every group to 0 ps, and the 1.2 GHz grade holds the loaded groups to its 25 ps reserve
cases=tests/cases/eco_paths
echo "fault: slot valid flops at +18.2 ps judged against the 25 ps reserve"
export CHECK_PENDING=/dev/null
python3 scripts/check_eco_paths.py --logs "$cases" --out "$work/logs" > "$work/logs/zero.log" 2>&1 \
  || { cat "$work/logs/zero.log"; echo "fault: the logs fail against 0 ps"; exit 1; }
if python3 scripts/check_eco_paths.py --logs "$cases" --reserve 25 --out "$work/logs" > "$work/logs/reserve.log" 2>&1; then
  cat "$work/logs/reserve.log"
  echo "fault: the endpoint check passed slot valid flops under the reserve"
  exit 1
fi
grep -q "^FAIL  base slot_valid setup slack at SS is 18.20 ps, under the 25 ps reserve" "$work/logs/reserve.log" \
  || { cat "$work/logs/reserve.log"; echo "fault: wrong failure"; exit 1; }
if grep -q "^FAIL  .*partial_sum" "$work/logs/reserve.log"; then
  cat "$work/logs/reserve.log"
  echo "fault: the partial sums were held to the reserve"
  exit 1
fi
grep "^FAIL" "$work/logs/reserve.log"

# The partial sums must still close under the reserve
echo "fault: the row-mask revision's partial sums at -1.5 ps"
mkdir -p "$work/logs/late"
cp "$cases/base.log" "$work/logs/late/"
sed -E 's/^(eco: result rowmask partial_sum ss max 128 128) 6\.40 0 /\1 -1.50 4 /' "$cases/rowmask.log" > "$work/logs/late/rowmask.log"
if cmp -s "$cases/rowmask.log" "$work/logs/late/rowmask.log"; then
  echo "fault: the planted change did not apply"
  exit 1
fi
if python3 scripts/check_eco_paths.py --logs "$work/logs/late" --reserve 25 --out "$work/logs" > "$work/logs/late.log" 2>&1; then
  cat "$work/logs/late.log"
  echo "fault: the endpoint check passed partial sums with negative slack"
  exit 1
fi
grep -q "^FAIL  rowmask partial_sum setup slack at SS is -1.50 ps over 4 endpoints" "$work/logs/late.log" \
  || { cat "$work/logs/late.log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/logs/late.log"
echo "fault: the endpoint check held the loaded groups to the reserve and the partial sums to 0 ps"
unset CHECK_PENDING

# Cut the lane's core clock period to 600 ps
echo "fault: clk_core at 600 ps in a copy of $sdc"
sed -E 's/(create_clock -name clk_core -period )[0-9.]+/\1600/' "$sdc" > "$work/aida_lane.sdc"
if cmp -s "$sdc" "$work/aida_lane.sdc"; then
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
