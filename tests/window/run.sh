#!/usr/bin/env bash
# Worst-case window test
set -u
cd "$(dirname "$0")/../.."
build=build/window
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-41}
status=0
started=$(date +%s)

fail() {
  echo "FAIL $*"
  exit 1
}

# Check inputs
[ -n "${PDK_ROOT:-}" ] || fail "setup: PDK_ROOT is not set"
for file in design.json tests/models/sg13g2_slgcp_1.v \
    tests/window/window_tb.sv tests/window/stimulus.py \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f "$file" ] || fail "setup: $file is missing"
done
mkdir -p $build/stimulus

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "setup: design.json unreadable"
for file in $rtl_files; do
  [ -f "$file" ] || fail "setup: $file is missing"
done

# Generate samples and the model's results
echo "window: generating the stimulus, seed $seed"
PYTHONPATH=model python3 tests/window/stimulus.py --out $build/stimulus --seed $seed 2>&1 | tee $build/stimulus.log
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "stimulus: generator failed, see $build/stimulus.log"
[ -s $build/stimulus/window.samples ] && [ -s $build/stimulus/window.expected ] || fail "stimulus: no output"

# Build the testbench
echo "window: building the testbench in $build/obj"
build_started=$(date +%s)
if ! verilator --binary --timing -j 4 --top-module window_tb --Mdir $build/obj -o window_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v \
    $rtl_files tests/window/window_tb.sv > $build/build.log 2>&1; then
  grep "%Error" $build/build.log | head -20
  fail "build: see $build/build.log"
fi
echo "window: build done in $(( $(date +%s) - build_started )) s"

# Run one window; give the name, clk period, pacing (empty for the channelizer's) and the expected outcome
run() {
  local name=$1 period=$2 pacing=$3 outcome=$4
  local log=$build/$name.log
  local arguments="+samples=$build/stimulus/window.samples +expected=$build/stimulus/window.expected +period_ns=$period"
  [ -n "$pacing" ] && arguments="$arguments +pacing=$pacing"
  [ "$outcome" = abandon ] && arguments="$arguments +expect_abandon"
  echo "window: run $name at $period ns, $outcome expected"
  local run_started=$(date +%s)
  timeout 1200 $build/obj/window_tb $arguments > $log 2>&1
  local code=$?
  grep -E "^(window:|COUNT|FIGURE|ERROR)" $log
  local seconds=$(( $(date +%s) - run_started ))
  if [ $code -eq 0 ] && [ "$(grep -c '^WINDOW PASS' $log)" -eq 1 ] && ! grep -q "^WINDOW FAIL" $log; then
    echo "PASS $name ($seconds s) $(grep '^WINDOW PASS' $log | cut -d' ' -f3-)"
  else
    echo "FAIL $name ($seconds s) exit code $code: $(grep -E '^(WINDOW FAIL|%Error|%Fatal)' $log | head -1)"
    status=1
  fi
}

# Run at the new clock, where the window must end in time
run fast 7.69 "" complete
window=$(awk '$1 == "FIGURE" && $2 == "window_cycles" {print $3}' $build/fast.log)
[ -n "$window" ] || fail "fast: no window cycles in $build/fast.log"

# Run at the released clock, with a slot shorter than the window if the channelizer's is longer
slot=$(python3 -c 'print(1024 * 1e9 / (38400 * 8.51))')
if python3 -c "import sys; sys.exit(0 if $window < $slot else 1)"; then
  pacing=$(python3 -c "print('%.1f' % (0.95 * $window / 1024))")
  echo "window: the window takes $window cycles, under the slot of $(printf %.0f $slot), so the slot is cut to $pacing cycles per sample"
  run released 8.51 $pacing abandon
  run released_channelizer 8.51 "" complete
else
  run released 8.51 "" abandon
fi

echo "window: $(( $(date +%s) - started )) s in all"
if [ $status -eq 0 ]; then
  echo "PASS window"
else
  echo "FAIL window"
fi
exit $status
