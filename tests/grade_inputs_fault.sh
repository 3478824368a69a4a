#!/usr/bin/env bash
# Grade input check against a release whose inputs differ
set -uo pipefail
log=$(python3 scripts/check_common.py out grade_inputs_fault.log)
mkdir -p "$(dirname "$log")"

# Release 1.2 had another clock stage, so the check must find changed inputs against it
echo "fault: the 1.1 GHz grade's inputs compared with release 1.2 (commit ec8dd2c)"
if make --no-print-directory check-grade-inputs GRADE_BASE_RELEASE=ec8dd2c > "$log" 2>&1; then
  cat "$log"
  echo "fault: the grade input check passed inputs that changed since release 1.2"
  exit 1
fi
grep -q "^FAIL  flow/lib/cts.tcl differs from commit ec8dd2c" "$log" \
  || { cat "$log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$log" | head -n 3
echo "fault: the grade input check caught the changed inputs"
