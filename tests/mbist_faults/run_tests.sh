#!/usr/bin/env bash
# Blinded compare for the memory self-test fault check

set -u
cd "$(dirname "$0")/../.."
rtl=${MBIST_RTL_DIR:?MBIST_RTL_DIR names no patched RTL}
work=${MBIST_FAULT_TEST_DIR:-build/mbist/faults/tests}
timeout=${MBIST_FAULT_TIMEOUT:-900}
blind_bit=40
# Faults of the candidate table on bit 40, which a blinded compare cannot see
missed_names="table_stuck0 table_stuck1 table_rise table_coupling"

note() {
  echo "mbist-faults-tests: $*"
}

# Copy the patched RTL and blind the table's compare
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"
note "blinding bit $blind_bit of the candidate table's compare in $work/rtl"
if ! python3 tests/mbist_faults/blind_compare.py "$work/rtl" --bit "$blind_bit" > "$work/blind.log" 2>&1; then
  cat "$work/blind.log"
  note "FAILED, no blinded copy"
  exit 1
fi
cat "$work/blind.log"

# Run the check on the blinded copy, which must fail
note "running the check on the blinded RTL, log in $work/check.log"
if python3 tests/mbist_faults/run_faults.py --level blinded --design design_mbist.json --rtl-dir "$work/rtl" \
    --dir "$work/run" --timeout "$timeout" > "$work/check.log" 2>&1; then
  grep "^mbist-faults:" "$work/check.log"
  note "FAILED, the check passed a blinded compare"
  exit 1
fi
grep "MISSED\|FAIL" "$work/check.log"

# Match the missed faults against the blinded bit
missed=$(sed -n 's/^mbist-faults: MISSED blinded \([a-z0-9_]*\) .*/\1/p' "$work/check.log" | sort | tr '\n' ' ')
wanted=$(echo $missed_names | tr ' ' '\n' | sort | tr '\n' ' ')
found=$(grep -c "^mbist-faults: found blinded " "$work/check.log")
total=$(python3 -B -c 'import sys; sys.path.insert(0, "tests/mbist_faults"); import run_faults; print(len(run_faults.FAULTS))')
if [ "$missed" != "$wanted" ]; then
  note "FAILED, the check missed '${missed% }' instead of '${wanted% }'"
  exit 1
fi
if [ "$found" -ne $((total - $(echo $missed_names | wc -w))) ]; then
  note "FAILED, $found runs found as expected, not every run but the blinded ones"
  exit 1
fi
note "PASS, the check fails on exactly the $(echo $missed_names | wc -w) faults on bit $blind_bit and passes the other $found runs"
