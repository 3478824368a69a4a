#!/usr/bin/env bash
# Clock tree measurement against a planted fault
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/clock_tree)
lane_sdc=$(python3 scripts/check_common.py sdc aida_lane)
top_sdc=$(python3 scripts/check_common.py sdc aida_mvu)
key=$(python3 scripts/check_common.py key clock_insertion)
rm -rf "$work" && mkdir -p "$work/sdc"

# Judge release 1.3's top, 469.4 ps at SS, for the 1.2 GHz grade with only the 1.1 GHz grade's row listed, then with
# the grade's own
table=tests/cases/clock_tree/top_ss.csv
echo "fault: an insertion of 469.4 ps judged for the 1.2 GHz grade under the 1.1 GHz grade's pending row"
echo "clock_insertion  469.4 ps at SS" > "$work/pending_1g1"
if CHECK_GRADE=_1g2 CHECK_PENDING="$work/pending_1g1" python3 scripts/check_clock_tree.py --table "$table" \
  --out "$work/keys" > "$work/keys_1g1.log" 2>&1; then
  cat "$work/keys_1g1.log"
  echo "fault: the 1.1 GHz grade's pending row opened the 1.2 GHz grade's insertion item"
  exit 1
fi
grep -q "^FAIL  clk_core insertion reaches 469.4 ps at SS, over 450 ps \[clock_insertion_1g2\]" "$work/keys_1g1.log" \
  || { cat "$work/keys_1g1.log"; echo "fault: wrong failure"; exit 1; }
echo "clock_insertion_1g2  469.4 ps at SS" > "$work/pending_1g2"
CHECK_GRADE=_1g2 CHECK_PENDING="$work/pending_1g2" python3 scripts/check_clock_tree.py --table "$table" \
  --out "$work/keys" > "$work/keys_1g2.log" 2>&1 || { cat "$work/keys_1g2.log"; echo "fault: the grade's own row did not open it"; exit 1; }
grep -q "^OPEN  clk_core insertion .*(listed as clock_insertion_1g2)" "$work/keys_1g2.log" \
  || { cat "$work/keys_1g2.log"; echo "fault: the item was not open under clock_insertion_1g2"; exit 1; }
echo "fault: the grade's insertion item is open only under clock_insertion_1g2"

# Judge release 1.5's top, 471.1 ps at SS, under a pending row of 469.4 ps: an insertion above the listed figure
# fails, however little above it
table=tests/cases/clock_tree/top_ss_release_1_5.csv
echo "fault: an insertion of 471.1 ps judged under a pending row of 469.4 ps"
echo "clock_insertion  469.4 ps at SS" > "$work/pending_listed"
if CHECK_GRADE= CHECK_PENDING="$work/pending_listed" python3 scripts/check_clock_tree.py --table "$table" \
  --out "$work/listed" > "$work/listed.log" 2>&1; then
  cat "$work/listed.log"
  echo "fault: an insertion above the listed figure passed"
  exit 1
fi
grep -q "^FAIL  clk_core insertion reaches 471.1 ps at SS, over 450 ps, worse than the 469.4 ps that clock_insertion lists" \
  "$work/listed.log" || { cat "$work/listed.log"; echo "fault: wrong failure"; exit 1; }
echo "fault: the insertion above its listed figure failed"

# Hold the lane's clock port at 0 in a copy of its constraints, so that no edge reaches a register
echo "fault: set_case_analysis 0 on clk_core in a copy of $lane_sdc"
cp "$lane_sdc" "$work/sdc/"
echo 'set_case_analysis 0 [get_ports clk_core]' >> "$work/sdc/$(basename "$lane_sdc")"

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
cp "$top_sdc" "$work/sdc/"
echo 'set_clock_latency -source 200 [get_clocks clk_core]' >> "$work/sdc/$(basename "$top_sdc")"
if python3 scripts/check_clock_tree.py --sdc-dir "$work/sdc" --level aida_mvu --corner ss --offset u_fe=-200 \
  --out "$work/top" > "$work/top.log" 2>&1; then
  cat "$work/top.log"
  echo "fault: the clock tree check passed a top whose insertion, chains and skew are all wrong"
  exit 1
fi
for failed in clock_chain clock_skew; do
  failed=$(python3 scripts/check_common.py key $failed)
  grep -q "^FAIL .*\[$failed\]" "$work/top.log" || { cat "$work/top.log"; echo "fault: no $failed failure"; exit 1; }
done

# Where the insertion target is open in the pending list, the planted latency must exceed its figure and fail
if grep -q "^$key " signoff/pending; then
  pattern="^FAIL  clk_core insertion reaches [6-9][0-9][0-9]\.[0-9] ps at SS, over 450 ps, worse than the [0-9.]+ ps that $key lists"
else
  pattern="^FAIL  clk_core insertion reaches [6-9][0-9][0-9]\.[0-9] ps at SS, over 450 ps \[$key\]"
fi
grep -Eq "$pattern" "$work/top.log" || { cat "$work/top.log"; echo "fault: the planted insertion did not fail"; exit 1; }
grep -E "^(FAIL|OPEN)" "$work/top.log" | head -n 6
echo "fault: the clock tree check caught the late, chained and skewed top"
