#!/usr/bin/env bash
# IR split check against a planted fault
set -euo pipefail

cases=tests/cases/ir_split
work=build/checks/fault/ir_split
rm -rf "$work" && mkdir -p "$work"
reports() {
  echo --report aida_lane="$1/aida_lane.json" --report aida_fe="$1/aida_fe.json" --report aida_mvu="$1/aida_mvu.json"
}

# The committed figures pass
python3 scripts/check_ir_split.py $(reports "$cases") > "$work/good.log" 2>&1 || { cat "$work/good.log"; echo "fault: the good figures fail"; exit 1; }

# Raise the top's drop above its share
echo "fault: the top's drop raised to 2.7%"
cp "$cases"/*.json "$work/"
sed -i 's/"ir_drop_pct": [0-9.]*/"ir_drop_pct": 2.70/' "$work/aida_mvu.json"
if python3 scripts/check_ir_split.py $(reports "$work") > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the IR split check passed a top over its share"
  exit 1
fi
grep -q "^FAIL  aida_mvu: 2.700% static drop" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep -q "^FAIL  .* = 3.110% (limit 3.0%)" "$work/log" || { cat "$work/log"; echo "fault: the sum was not judged"; exit 1; }
grep "^FAIL" "$work/log"
echo "fault: the IR split check caught the top over its share and the sum over 3%"
