#!/usr/bin/env bash
# Reset check against a planted fault
set -euo pipefail

work=$(python3 scripts/check_common.py out fault/reset_x)
rm -rf "$work" && mkdir -p "$work/copy/tests"
cp -r rtl designs "$work/copy/"
cp tests/aida_reset_x_tb.sv "$work/copy/tests/"
mkdir -p "$work/copy/doc" && cp doc/spec.rst "$work/copy/doc/"

# Take the interrupt enable and status registers out of the core reset
target=rtl/top/aida_csr.sv
echo "fault: dropping the reset of irq_en_q and irq_status_q in $target"
grep -v -E "^ *irq_(en|status)_q <= '0;" "$target" > "$work/copy/$target"
if cmp -s "$target" "$work/copy/$target"; then
  echo "fault: the planted change did not apply"
  exit 1
fi

# Expect the check to find axi_bvalid unknown after the core reset
if ${MAKE:-make} --no-print-directory check-reset-x RESET_X_ROOT="$work/copy" RESET_X_OUT="$work/out" > "$work/log" 2>&1; then
  tail -n 20 "$work/log"
  echo "fault: the reset check passed unreset interrupt registers"
  exit 1
fi
grep -q "^FAIL  core reset: .*irq is unknown" "$work/log" || { tail -n 20 "$work/log"; echo "fault: wrong failure"; exit 1; }
grep "^FAIL" "$work/log" | head -n 3
echo "fault: the reset check caught the unreset interrupt registers"
