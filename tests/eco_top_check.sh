#!/usr/bin/env bash
# The row-mask top's DEF against the base top's, and the same comparison seen to fail on a changed copy
set -euo pipefail

base=$1
eco=$2
for file in "$base" "$eco"; do
  [ -f "$file" ] || { echo "FAIL  missing input $file"; echo "ECO_TOP FAIL"; exit 1; }
done

# A copy with one component moved must not compare equal
work=$(python3 scripts/check_common.py out fault/eco_top)
rm -rf "$work" && mkdir -p "$work"
awk 'moved == 0 && /^ *- .* \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); moved = 1 } { print }' "$eco" > "$work/moved.def"
if cmp -s "$base" "$work/moved.def"; then
  echo "FAIL  the comparison passed a copy with a moved component"
  echo "ECO_TOP FAIL"
  exit 1
fi
echo "ok    a copy with one component moved compares unequal"

if cmp -s "$base" "$eco"; then
  echo "ok    the row-mask top's DEF equals the base top's ($(sha256sum "$eco" | cut -c1-16))"
  echo "ECO_TOP PASS"
else
  echo "FAIL  the row-mask top's DEF differs from the base top's"
  echo "ECO_TOP FAIL"
  exit 1
fi
