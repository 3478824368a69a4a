#!/usr/bin/env bash
# Pass-through check against a planted fault
set -euo pipefail

good_netlist=${1:-$(python3 scripts/check_common.py final aida_mvu v)}
work=$(python3 scripts/check_common.py out fault/pass_through)
rm -rf "$work" && mkdir -p "$work"
if [ ! -f "$good_netlist" ]; then
  echo "fault: no netlist $good_netlist to plant the fault in"
  exit 1
fi

# The netlist as built passes
python3 scripts/check_pass_through.py --netlist "$good_netlist" > "$work/good.log" 2>&1 \
  || { cat "$work/good.log"; echo "fault: the netlist as built fails"; exit 1; }

# Feed bit 6 into the first stage of bit 5 as well, so bit 5 is lost
echo "fault: connecting pass_in[6] where pass_in[5] belongs in $good_netlist"
sed 's/(pass_in\[5\])/(pass_in[6])/' "$good_netlist" > "$work/aida_mvu.v"
if cmp -s "$good_netlist" "$work/aida_mvu.v"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect the structural trace to fail on those bits
if python3 scripts/check_pass_through.py --netlist "$work/aida_mvu.v" > "$work/log" 2>&1; then
  cat "$work/log"
  echo "fault: the pass-through check passed a crossed bit"
  exit 1
fi
grep -q "^FAIL  .* bits break the structure" "$work/log" || { cat "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the pass-through check caught the crossed bit"
