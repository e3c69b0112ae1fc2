#!/usr/bin/env bash
# Missing reset for the X check

set -u
cd "$(dirname "$0")/../.."
work=${XCHECK_TEST_DIR:-build/dft/xcheck/tests}
rm -rf "$work"
mkdir -p "$work"

# Take the reset off the write response valid, which must then read as X
echo "xcheck-tests: no reset on s_axil_bvalid"
if ! python3 tests/xcheck/drop_reset.py rtl/golconda_regs.sv "$work/rtl" --line "s_axil_bvalid <= 1'b0;"; then
  echo "xcheck-tests: FAILED, no RTL copy"
  exit 1
fi
if python3 scripts/xcheck.py --rtl-dir "$work/rtl" --dir "$work/no_reset" > "$work/no_reset.log" 2>&1; then
  echo "xcheck-tests: FAILED, the check passed RTL with a reset missing"
  exit 1
fi
if ! grep -q "xcheck: s_axil_bvalid is unknown" "$work/no_reset.log"; then
  echo "xcheck-tests: FAILED, the check failed without finding s_axil_bvalid unknown"
  tail -5 "$work/no_reset.log"
  exit 1
fi
echo "xcheck-tests: no reset on s_axil_bvalid fails as it should"
grep -m 3 "is unknown" "$work/no_reset.log"
grep "^xcheck: FAIL" "$work/no_reset.log"
