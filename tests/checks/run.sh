#!/usr/bin/env bash
# Bad inputs for the project checks

set -u
cd "$(dirname "$0")/../.."
here=tests/checks
work=build/checks/tests
placed=${PLACED_DEF:-build/flow/3_place.def}
chains=${CHAIN_RECORD:-build/flow/scan_chains.csv}
feed=${FEED_POINTS:-signoff/golconda_abd.feed_points.toml}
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
  expect_fail floorplan_clocked_spare "flops are in no chain, such as spare_" "$work/floorplan_clean.log" \
    floorplan "$work/clocked_spare.def"

  echo 'set utilization_window {20.0 30.0}' | cat flow/settings.tcl - > "$work/settings_window.tcl"
  expect_fail floorplan_window "% is outside 20.0 to 30.0 %" "$work/floorplan_clean.log" \
    floorplan "$placed" "$work/settings_window.tcl"
  echo 'set utilization_window 50.0' | cat flow/settings.tcl - > "$work/settings_window_bad.tcl"
  expect_fail floorplan_window_bad "not a low and a high percentage" "$work/floorplan_clean.log" \
    floorplan "$placed" "$work/settings_window_bad.tcl"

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
  python3 scripts/feed_points.py "$placed" --config "$feed" > "$work/feed_clean.log" 2>&1
  note "feed_clean: $(tail -1 "$work/feed_clean.log")"
  sed '0,/\["TopMetal1", \([0-9.]*\), /s//["TopMetal1", 1.5, /' "$feed" > "$work/moved_feed.toml"
  expect_fail feed_moved "miss the layout's stripe crossings" "$work/feed_clean.log" \
    python3 scripts/feed_points.py "$placed" --config "$work/moved_feed.toml"
}

# The metal-only patch of eco/ on the placed layout of commit e249aba, then
# damaged copies of it. It is not in the default list, since no layout
# takes the patch now.
patch=${ECO_PATCH:-eco/held_row.patch}
apply_patch() {
  NETLIST_DEF=$placed NETLIST_OUT=$work/patched.v NETLIST_PATCH=$1 \
    openroad -exit -no_splash -threads 4 scripts/write_netlist.tcl
}

test_patch() {
  if [ ! -f "$placed" ]; then
    missing patch "no placed layout at $placed (run make place)"
    return
  fi
  apply_patch "$patch" > "$work/patch_clean.log" 2>&1
  expect_pass patch_clean apply_patch "$patch"
  # a gate of the design in place of a spare
  sed 's/^use \(spare_[^ ]*\) /use u_demod.u_viterbi._04479_ /' "$patch" > "$work/not_spare.patch"
  expect_fail patch_not_spare "no spare u_demod" "$work/patch_clean.log" apply_patch "$work/not_spare.patch"
  # a spare of another type than the cone's gate
  sed 's/^use \(spare_[^ ]*\) sg13g2_[a-z0-9_]*/use \1 sg13g2_xor2_1/' "$patch" > "$work/wrong_type.patch"
  expect_fail patch_wrong_type "not a sg13g2_xor2_1" "$work/patch_clean.log" apply_patch "$work/wrong_type.patch"
  # a line cut short
  sed '0,/^move \([^ ]*\) .*/s//move \1/' "$patch" > "$work/cut.patch"
  expect_fail patch_cut "unreadable line" "$work/patch_clean.log" apply_patch "$work/cut.patch"
  # a load of a gate that the layout lacks
  sed '0,/^move [^ ]* /s//move u_demod.u_viterbi.no_such_gate /' "$patch" > "$work/no_gate.patch"
  expect_fail patch_no_gate "no instance u_demod.u_viterbi.no_such_gate" "$work/patch_clean.log" \
    apply_patch "$work/no_gate.patch"
}

# The comparison of the committed patch with a fresh one from the base
# layout of commit e249aba, on an edited copy
test_patchdiff() {
  if [ ! -f build/eco/patch/held_row.patch ]; then
    missing patchdiff "no fresh patch in build/eco/patch (run make patch)"
    return
  fi
  make --no-print-directory check-patch > "$work/patchdiff_clean.log" 2>&1
  sed 's/^\(move [^ ]*\) [A-Z0-9_]* /\1 A /' "$patch" > "$work/edited.patch"
  expect_fail patchdiff_edited "differs from a fresh patch" "$work/patchdiff_clean.log" \
    make --no-print-directory check-patch ECO_PATCH="$work/edited.patch"
}

# The class report on typed-in sign-off tables, then on copies with one fault each
test_classes() {
  local runs=$here/classes
  expect_pass classes_func python3 scripts/path_classes.py $runs/good --output $work/classes_func.txt
  expect_pass classes_shift python3 scripts/path_classes.py $runs/good --mode shift
  expect_pass classes_before python3 scripts/path_classes.py $runs/good --before $runs/good
  # check that a scan link into a state metric is not taken for the ACS hold
  expect_pass classes_acs_hold grep -q "^acs hold 0.184 " $work/classes_func.txt
  expect_pass classes_scan_hold grep -q "^scan_chain hold 0.074 " $work/classes_func.txt
  # check that the self-test's capture of an SRAM read and its BIST pins form their own class
  expect_pass classes_self_test_setup grep -q "^self_test setup 2.500 " $work/classes_func.txt
  expect_pass classes_self_test_hold grep -q "^self_test hold 0.200 " $work/classes_func.txt

  expect_fail classes_missing "no timing table at" "$work/classes_func.log" \
    python3 scripts/path_classes.py $runs/missing_table
  expect_fail classes_before_missing "no timing table at" "$work/classes_before.log" \
    python3 scripts/path_classes.py $runs/good --before $runs/missing_table
  expect_fail classes_unparsed "unparsed line 6 in" "$work/classes_func.log" \
    python3 scripts/path_classes.py $runs/unparsed
  expect_fail classes_not_number "slack 'NaN' is not a number" "$work/classes_func.log" \
    python3 scripts/path_classes.py $runs/not_number
  expect_fail classes_cut_short "so the table is cut short" "$work/classes_func.log" \
    python3 scripts/path_classes.py $runs/cut_short
  expect_fail classes_no_shift "no timing table at" "$work/classes_shift.log" \
    python3 scripts/path_classes.py $runs/unparsed --mode shift
}

# The GDS comparison on tiny written files: another date passes, a moved
# box, a file cut short and a missing file fail
test_gds() {
  local make="python3 $here/gds/make_gds.py"
  $make $work/a.gds 10 0 && $make $work/b.gds 11 0 && $make $work/moved.gds 10 5 && $make $work/cut.gds 10 0 cut
  expect_pass gds_dates python3 scripts/compare_gds.py $work/a.gds $work/b.gds
  python3 scripts/compare_gds.py $work/a.gds $work/b.gds > $work/gds_clean.log 2>&1
  expect_fail gds_moved "the files differ from record 9" "$work/gds_clean.log" \
    python3 scripts/compare_gds.py $work/a.gds $work/moved.gds
  expect_fail gds_cut "cut-short record" "$work/gds_clean.log" \
    python3 scripts/compare_gds.py $work/a.gds $work/cut.gds
  expect_fail gds_missing "cannot read" "$work/gds_clean.log" \
    python3 scripts/compare_gds.py $work/a.gds $work/missing.gds
}

# The active fill on tiny layouts: a clean one passes with squares only
# outside the instance, and a layout that already holds filler, one with two
# top cells, one with no room, a missing file and copies with too small a
# space or instance margin fail
test_fill() {
  local make="python3 $here/fill/make_layout.py" fill="python3 scripts/fill_activ.py"
  for kind in good filled two_tops full; do
    $make $work/fill_$kind.gds $kind
  done
  expect_pass fill_good env FILL_IN=$work/fill_good.gds FILL_OUT=$work/fill_good_out.gds $fill
  expect_pass fill_good_squares grep -q "^fill_activ: 94 squares, 1447 um2" $work/fill_good.log
  expect_fail fill_filled "already holds Activ filler" "$work/fill_good.log" \
    env FILL_IN=$work/fill_filled.gds FILL_OUT=$work/fill_x.gds $fill
  expect_fail fill_two_tops "2 top cells, 1 expected" "$work/fill_good.log" \
    env FILL_IN=$work/fill_two_tops.gds FILL_OUT=$work/fill_x.gds $fill
  expect_fail fill_full "no filler square fits" "$work/fill_good.log" \
    env FILL_IN=$work/fill_full.gds FILL_OUT=$work/fill_x.gds $fill
  expect_fail fill_missing "cannot read" "$work/fill_good.log" \
    env FILL_IN=$work/fill_missing.gds FILL_OUT=$work/fill_x.gds $fill
  sed 's/^SQUARES = .*/SQUARES = ((5.0, 0.2), (2.0, 0.2))/' scripts/fill_activ.py > $work/fill_space.py
  expect_fail fill_space "too close to another or to an instance" "$work/fill_good.log" \
    env FILL_IN=$work/fill_good.gds FILL_OUT=$work/fill_x.gds python3 $work/fill_space.py
  sed 's/^INSTANCE_MARGIN = .*/INSTANCE_MARGIN = 0.2/' scripts/fill_activ.py > $work/fill_margin.py
  expect_fail fill_margin "too close to another or to an instance" "$work/fill_good.log" \
    env FILL_IN=$work/fill_good.gds FILL_OUT=$work/fill_x.gds python3 $work/fill_margin.py
}

tests=${*:-drop floorplan feed risk classes gds fill}
for test in $tests; do
  note "running $test"
  case $test in
    drop) test_drop ;;
    floorplan) test_floorplan ;;
    feed) test_feed ;;
    risk) test_risk ;;
    patch) test_patch ;;
    patchdiff) test_patchdiff ;;
    classes) test_classes ;;
    gds) test_gds ;;
    fill) test_fill ;;
    *) missing "$test" "no such test" ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
