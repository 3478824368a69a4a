#!/usr/bin/env bash
# Supply pin pieces against planted faults: the lane's pins merged back into whole stripes, and cut 0.5 um off
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/supply_pins)
rm -rf "$work" && mkdir -p "$work"
lef=$(python3 scripts/check_common.py final aida_lane lef)
fe=$(python3 scripts/check_common.py final aida_fe lef)
top=$(python3 scripts/check_common.py final aida_mvu def)

# Rewrite the lane's M6 supply rectangles: merged into one per stripe, or with every cut moved 0.5 um east
python3 - "$lef" "$work" <<'PY'
import re, sys
src, work = sys.argv[1], sys.argv[2]
lines = open(src).read().split("\n")
def rewrite(mode):
    out, pin, layer, stripes, at = [], None, None, {}, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]: pin = words[1]
        if words[:1] == ["LAYER"]: layer = words[1]
        if words[:1] == ["RECT"] and pin in ("VDD", "VSS") and layer == "M6":
            x1, y1, x2, y2 = map(float, words[1:5])
            key = (pin, y1, y2)
            if key not in stripes:
                stripes[key] = []
                at[key] = len(out)
                out.append(None)
            stripes[key].append((x1, x2))
            continue
        out.append(line)
    for key, pieces in stripes.items():
        pieces.sort()
        indent = "        "
        if mode == "merged":
            rects = [(pieces[0][0], pieces[-1][1])]
        else:
            cuts = [pieces[0][0]] + [min(right + 0.5, pieces[-1][1]) for _, right in pieces[:-1]] + [pieces[-1][1]]
            rects = [(a, b) for a, b in zip(cuts, cuts[1:]) if b > a]
        out[at[key]] = "\n".join("%sRECT %.3f %.3f %.3f %.3f ;" % (indent, a, key[1], b, key[2]) for a, b in rects)
    open("%s/%s.lef" % (work, mode), "w").write("\n".join(out))
rewrite("merged")
rewrite("shifted")
PY

status=0
for mode in merged shifted; do
  echo "fault: the lane's supply pins $mode"
  if python3 scripts/check_supply_pins.py --top-def "$top" --lef aida_fe="$fe" --lef aida_lane="$work/$mode.lef" \
      > "$work/$mode.log" 2>&1; then
    cat "$work/$mode.log"
    echo "fault: the supply pin check passed the $mode pins"
    status=1
    continue
  fi
  case $mode in
    merged) pattern="^FAIL  aida_lane VDD: a pin piece is .* um long" ;;
    shifted) pattern="^FAIL  u_lane[0-3] V[DS][DS]: the top's M7 strap at x .* crosses a cut" ;;
  esac
  grep -q "$pattern" "$work/$mode.log" || { cat "$work/$mode.log"; echo "fault: wrong failure"; status=1; continue; }
  grep "^FAIL" "$work/$mode.log" | head -n 2
  echo "fault: the supply pin check caught the $mode pins"
done
exit $status
