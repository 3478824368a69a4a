#!/usr/bin/env bash
# IR split check against a planted fault
set -euo pipefail

cases=tests/cases/ir_split
work=$(python3 scripts/check_common.py out fault/ir_split)
rm -rf "$work" && mkdir -p "$work"
reports() {
  echo --report aida_lane="$1/aida_lane.json" --report aida_fe="$1/aida_fe.json" --report aida_mvu="$1/aida_mvu.json"
}

# The committed figures pass
CHECK_GRADE= CHECK_PENDING=/dev/null python3 scripts/check_ir_split.py $(reports "$cases") > "$work/good.log" 2>&1 || { cat "$work/good.log"; echo "fault: the good figures fail"; exit 1; }

# Raise the top's drop above its share
echo "fault: the top's drop raised to 2.7%"
cp "$cases"/*.json "$work/"
sed -i 's/"ir_drop_pct": [0-9.]*/"ir_drop_pct": 2.70/' "$work/aida_mvu.json"
if CHECK_GRADE= CHECK_PENDING=/dev/null python3 scripts/check_ir_split.py $(reports "$work") > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the IR split check passed a top over its share"
  exit 1
fi
grep -q "^FAIL  aida_mvu: 2.700% static drop" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep -q "^FAIL  .* = 3.110% (limit 3.0%)" "$work/log" || { cat "$work/log"; echo "fault: the sum was not judged"; exit 1; }
grep "^FAIL" "$work/log"
echo "fault: the IR split check caught the top over its share and the sum over 3%"

# Each grade takes its shares from its own limits: 0.6% in the front end is over 0.5% and within 0.75%
echo "fault: the front end's drop raised to 0.6%, judged with each grade's limits"
mkdir -p "$work/base" "$work/grade"
cp "$cases"/*.json "$work/base/"
sed -i 's/"ir_drop_pct": [0-9.]*/"ir_drop_pct": 0.60/' "$work/base/aida_fe.json"
for file in "$work"/base/*.json; do
  sed -E 's/"name": "(aida_[a-z]+)"/"name": "\1_1g2"/' "$file" > "$work/grade/$(basename "$file")"
done
if CHECK_GRADE= CHECK_PENDING=/dev/null python3 scripts/check_ir_split.py $(reports "$work/base") > "$work/grade_1g1.log" 2>&1; then
  cat "$work/grade_1g1.log"
  echo "fault: the 1.1 GHz grade passed a front end over 0.5%"
  exit 1
fi
grep -q "^FAIL  aida_fe: 0.600% static drop (share 0.5%) \[ir_split_aida_fe\]" "$work/grade_1g1.log" \
  || { cat "$work/grade_1g1.log"; echo "fault: wrong failure"; exit 1; }
CHECK_GRADE=_1g2 CHECK_PENDING=/dev/null python3 scripts/check_ir_split.py $(reports "$work/grade") > "$work/grade_1g2.log" 2>&1 \
  || { cat "$work/grade_1g2.log"; echo "fault: the 1.2 GHz grade failed a front end within 0.75%"; exit 1; }
grep -q "^ok    aida_fe: 0.600% static drop (share 0.75%)" "$work/grade_1g2.log" || { cat "$work/grade_1g2.log"; echo "fault: wrong share"; exit 1; }

# The 1.2 GHz grade fails over its share, and only its own pending row opens the item
echo "fault: the front end's drop raised to 0.8%, over the 1.2 GHz grade's 0.75%"
sed -i 's/"ir_drop_pct": [0-9.]*/"ir_drop_pct": 0.80/' "$work/grade/aida_fe.json"
echo "ir_split_aida_fe  0.8% in a planted report" > "$work/pending_1g1"
if CHECK_GRADE=_1g2 CHECK_PENDING="$work/pending_1g1" python3 scripts/check_ir_split.py $(reports "$work/grade") > "$work/grade_over.log" 2>&1; then
  cat "$work/grade_over.log"
  echo "fault: the 1.2 GHz grade passed a front end over 0.75% under the 1.1 GHz grade's pending row"
  exit 1
fi
grep -q "^FAIL  aida_fe: 0.800% static drop (share 0.75%) \[ir_split_aida_fe_1g2\]" "$work/grade_over.log" \
  || { cat "$work/grade_over.log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/grade_over.log"
echo "ir_split_aida_fe_1g2  0.8% in a planted report" > "$work/pending_1g2"
CHECK_GRADE=_1g2 CHECK_PENDING="$work/pending_1g2" python3 scripts/check_ir_split.py $(reports "$work/grade") > "$work/grade_open.log" 2>&1 \
  || { cat "$work/grade_open.log"; echo "fault: the grade's own pending row did not open the item"; exit 1; }
grep -q "^OPEN  aida_fe: 0.800% static drop (share 0.75%) (listed as ir_split_aida_fe_1g2)" "$work/grade_open.log" \
  || { cat "$work/grade_open.log"; echo "fault: wrong open item"; exit 1; }

# Limits without the share leave nothing to judge by
echo "fault: the front end's limits without ir_drop_pct"
grep -v "^ir_drop_pct" signoff/aida_fe_1g2.limits.toml > "$work/aida_fe_1g2.limits.toml"
if CHECK_GRADE=_1g2 CHECK_PENDING=/dev/null python3 scripts/check_ir_split.py $(reports "$work/grade") \
  --limits aida_fe="$work/aida_fe_1g2.limits.toml" > "$work/no_share.log" 2>&1; then
  cat "$work/no_share.log"
  echo "fault: the IR split check passed a level without a share"
  exit 1
fi
grep -q "^FAIL  aida_fe: no limits.ir_drop_pct in $work/aida_fe_1g2.limits.toml" "$work/no_share.log" \
  || { cat "$work/no_share.log"; echo "fault: wrong failure"; exit 1; }
echo "fault: the IR split check took each grade's shares from its limits and the grade's own keys"
