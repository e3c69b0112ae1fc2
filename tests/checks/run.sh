#!/usr/bin/env bash
# Bad inputs for the project checks

set -u
cd "$(dirname "$0")/../.."
here=tests/checks
work=build/checks/tests
placed=${PLACED_DEF:-build/flow/3_place.def}
chains=${CHAIN_RECORD:-build/flow/scan_chains.csv}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

note() {
  echo "check-tests: $*"
}

# Run a check that must pass
expect_pass() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    note "$name: passes as it should"
    passed=$((passed + 1))
  else
    note "$name: FAILED, the check rejected a good input"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# Run a check that must fail with a given message, which the clean run must not print
expect_fail() {
  local name=$1 message=$2 clean=$3
  shift 3
  if "$@" > "$work/$name.log" 2>&1; then
    note "$name: FAILED, the check passed a bad input"
    failed=$((failed + 1))
  elif ! grep -q -- "$message" "$work/$name.log"; then
    note "$name: FAILED, the check failed without saying '$message'"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
  elif [ -n "$clean" ] && grep -q -- "$message" "$clean"; then
    note "$name: FAILED, the clean input already says '$message'"
    failed=$((failed + 1))
  else
    note "$name: fails as it should ($message)"
    passed=$((passed + 1))
  fi
}

# Give up on a test whose input is missing
missing() {
  note "$1: FAILED, $2"
  failed=$((failed + 1))
}

test_drop() {
  expect_pass drop_within python3 scripts/check_drop.py $here/drop_within.json
  expect_fail drop_above "above the 2.0 % design target" "" python3 scripts/check_drop.py $here/drop_above.json
  expect_fail drop_missing "holds no ir_drop_pct" "" python3 scripts/check_drop.py $here/drop_missing.json
  expect_fail drop_unreadable "is not a number" "" python3 scripts/check_drop.py $here/drop_unreadable.json
  expect_fail drop_no_report "cannot read the report" "" python3 scripts/check_drop.py $work/no_such_report.json
}

floorplan() {
  python3 scripts/check_floorplan.py "$1" --settings "${2:-flow/settings.tcl}" \
    --pin-order "${3:-flow/pin_order.txt}" --chains "$chains"
}

test_floorplan() {
  if [ ! -f "$placed" ] || [ ! -f "$chains" ]; then
    missing floorplan "no placed layout at $placed or no chain record at $chains (run make place)"
    return
  fi
  floorplan "$placed" > "$work/floorplan_clean.log" 2>&1
  note "floorplan_clean: $(tail -1 "$work/floorplan_clean.log")"
  python3 $here/corrupt_layout.py "$placed" "$chains" "$work"

  expect_fail floorplan_rotated "not R0 (N) or MX (FS)" "$work/floorplan_clean.log" \
    floorplan "$work/rotated.def"
  expect_fail floorplan_keepout "in the keep-out of" "$work/floorplan_clean.log" \
    floorplan "$work/keepout.def"
  expect_fail floorplan_north_pin "not on the south edge" "$work/floorplan_clean.log" \
    floorplan "$work/north_pin.def"
  expect_fail floorplan_broken_chain "not stitched" "$work/floorplan_clean.log" \
    floorplan "$work/broken_chain.def"

  sed 's/^set signal_layers .*/set signal_layers Metal2-TopMetal1/' flow/settings.tcl > "$work/settings_top.tcl"
  expect_fail floorplan_layers "not a range within Metal1 to Metal5" "$work/floorplan_clean.log" \
    floorplan "$placed" "$work/settings_top.tcl"

  awk '/^smp_valid$/ {held = $0; next} /^smp_ch0_i\[0\]$/ {print; print held; next} {print}' \
    flow/pin_order.txt > "$work/pin_order_swapped.txt"
  expect_fail floorplan_pin_order "where the pin order has" "$work/floorplan_clean.log" \
    floorplan "$placed" flow/settings.tcl "$work/pin_order_swapped.txt"
}

risk_paths() {
  RISK_DEF=$placed RISK_SDC=$1 RISK_REPORT=$work/risk.rpt \
    openroad -exit -no_splash -threads 4 scripts/report_risk_paths.tcl
}

test_risk() {
  if [ ! -f "$placed" ]; then
    missing risk "no placed layout at $placed (run make place)"
    return
  fi
  risk_paths constraints/func.sdc > "$work/risk_clean.log" 2>&1
  note "risk_clean: $(grep '^risk_paths: \(PASS\|FAIL\)' "$work/risk_clean.log")"
  {
    cat constraints/func.sdc
    echo 'set_multicycle_path 2 -setup -to [get_cells {*u_viterbi.state_metric*}]'
    echo 'set_multicycle_path 1 -hold -to [get_cells {*u_viterbi.state_metric*}]'
  } > "$work/func_multicycle.sdc"
  expect_fail risk_multicycle "changes under an exception" "$work/risk_clean.log" \
    risk_paths "$work/func_multicycle.sdc"
  {
    cat constraints/func.sdc
    echo 'set_false_path -to [get_cells {*u_viterbi.survivor*}]'
  } > "$work/func_false_path.sdc"
  expect_fail risk_false_path "untimed at" "$work/risk_clean.log" \
    risk_paths "$work/func_false_path.sdc"
}

test_feed() {
  if [ ! -f "$placed" ]; then
    missing feed "no placed layout at $placed (run make place)"
    return
  fi
  python3 scripts/feed_points.py "$placed" > "$work/feed_clean.log" 2>&1
  note "feed_clean: $(tail -1 "$work/feed_clean.log")"
  sed '0,/\["TopMetal1", \([0-9.]*\), /s//["TopMetal1", 1.5, /' signoff/golconda_abd.toml > "$work/moved_feed.toml"
  expect_fail feed_moved "miss the layout's stripe crossings" "$work/feed_clean.log" \
    python3 scripts/feed_points.py "$placed" --config "$work/moved_feed.toml"
}

tests=${*:-drop floorplan feed risk}
for test in $tests; do
  note "running $test"
  case $test in
    drop) test_drop ;;
    floorplan) test_floorplan ;;
    feed) test_feed ;;
    risk) test_risk ;;
    *) missing "$test" "no such test" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
