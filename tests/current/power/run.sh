#!/usr/bin/env bash
# Bad inputs for the power table

set -u
cd "$(dirname "$0")/../../.."
here=tests/current/power
work=build/checks/tests/power
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run the table on the given runs and match the verdict line
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  python3 scripts/power_table.py --level golconda_abd_mbist --record $here/record.csv \
    --csv "$work/$name.csv" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    if grep -q -- "$pattern" "$work/$name.log"; then
      local verb=fails
      [ "$want" = pass ] && verb=passes
      echo "power-tests: $name: $verb as it should ($(grep -m1 -- "$pattern" "$work/$name.log"))"
      return
    fi
    echo "power-tests: $name: MISSED, the reason is not '$pattern'"
  else
    echo "power-tests: $name: MISSED, the table should $want"
  fi
  tail -3 "$work/$name.log"
  failed=$((failed + 1))
}

expect good pass "power_table: PASS golconda_abd_mbist, 2 runs" --run typ $here/good --run fast $here/fast --release typ
expect other_power fail "typ gives 36.7000 mW, and the release recorded 36.6709 mW" --run typ $here/other_power --release typ
expect no_macro fail "has no figure macro_power_mw" --run typ $here/good --run fast $here/no_macro
expect ir_failed fail "the ir check of .* is fail" --run typ $here/ir_failed
expect no_ir fail "has no ir check" --run typ $here/no_ir
expect missing fail "cannot read $here/absent/report.json" --run typ $here/absent
expect unreadable fail "cannot read $here/unreadable/report.json" --run typ $here/unreadable
expect no_release fail "no run is labelled typ" --run fast $here/fast --release typ

if [ $failed -ne 0 ]; then
  echo "power-tests: $failed missed"
  exit 1
fi
echo "power-tests: all passed"
