#!/usr/bin/env bash
# Layout results check against planted faults
set -euo pipefail

level=aida_lane
built=$(python3 scripts/check_common.py build $level)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/$level/reports" "$work/$level/layout" "$work/$level/logs"
cp "$built/logs/1_floorplan.log" "$work/$level/logs/"
stage=$(sed -n 's/^stage reached: //p' "$built/reports/summary.txt")

# Plant a setup miss in the summary
echo "fault: setup WNS made negative"
sed -E 's/^(setup WNS \/ TNS ps at SS:) .*/\1 -12.5 \/ -40.0/' "$built/reports/summary.txt" > "$work/$level/reports/summary.txt"

# Strip the wiring of one routed net
echo "fault: wiring of one net removed"
python3 - "$built/layout/$stage.def" "$work/$level/layout/$stage.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
match = re.compile(r"\n    - (\S+) (\( [^\n]*\) \( [^\n]*\))[^;]*?\+ ROUTED[^;]*;", re.S).search(text, start)
text = text[:match.start()] + "\n    - %s %s ;" % (match.group(1), match.group(2)) + text[match.end():]
open(sys.argv[2], "w").write(text)
PYTHON

if python3 scripts/check_flow.py --build "$work" --pending /dev/null $level > "$work/log"; then
  cat "$work/log"
  echo "fault: the layout check passed the planted faults"
  exit 1
fi
grep -q "FAIL  $level setup WNS" "$work/log" || { cat "$work/log"; echo "fault: setup miss not caught"; exit 1; }
grep -q "FAIL  $level unrouted signal nets: 1" "$work/log" || { cat "$work/log"; echo "fault: unrouted net not caught"; exit 1; }
echo "fault: the layout check caught both planted faults"
