#!/usr/bin/env bash
# Broken chains for the scan shift check

set -u
cd "$(dirname "$0")/../.."
netlist=${SCAN_NETLIST:?SCAN_NETLIST names no netlist}
chains=${CHAIN_RECORD:-build/flow/scan_chains.csv}
work=${SCAN_TEST_DIR:-build/dft/scan/tests}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

note() {
  echo "scan-tests: $*"
}

# Run the check on a broken copy, which must fail with the given message
expect_fail() {
  local mode=$1 message=$2
  note "$mode: breaking chain 3"
  if ! python3 tests/scan/break_chain.py "$netlist" "$chains" "$work/$mode.v" --mode "$mode" > "$work/$mode.break.log" 2>&1; then
    note "$mode: FAILED, no broken copy"
    cat "$work/$mode.break.log"
    failed=$((failed + 1))
    return
  fi
  if python3 scripts/scan_shift.py "$work/$mode.v" --chains "$chains" --dir "$work/$mode" > "$work/$mode.log" 2>&1; then
    note "$mode: FAILED, the check passed a broken chain"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$work/$mode.log"; then
    note "$mode: FAILED, the check failed without saying '$message'"
    tail -5 "$work/$mode.log"
    failed=$((failed + 1))
  else
    note "$mode: fails as it should"
    grep "chain 3 output\|chain 3 FAIL\|^scan: FAIL" "$work/$mode.log"
    passed=$((passed + 1))
  fi
}

expect_fail cut "chain 3 output follows its input after $(($(grep -c '^3,' "$chains") - 1)) cycles,"
expect_fail swap "chain 3 FAIL, [0-9]* flop readings out of record order or clock"
expect_fail clock "chain 3 FAIL, [0-9]* flop readings out of record order or clock"
expect_fail invert "chain 3 output follows its input after [0-9]* cycles inverted"
expect_fail spare "scan flops of .* are on no chain, first spare_"
expect_fail bist "scan: BIST ports FAIL, selected or enabled in"

echo "scan-tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
