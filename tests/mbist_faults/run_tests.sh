#!/usr/bin/env bash
# Bad inputs for the memory self-test fault check

set -u
cd "$(dirname "$0")/../.."
rtl=${MBIST_RTL_DIR:?MBIST_RTL_DIR names no patched RTL}
work=${MBIST_FAULT_TEST_DIR:-build/mbist/faults/tests}
timeout=${MBIST_FAULT_TIMEOUT:-900}
total=$(python3 -B -c 'import sys; sys.path.insert(0, "tests/mbist_faults"); import run_faults; print(len(run_faults.FAULTS))')
status=0

note() {
  echo "mbist-faults-tests: $*"
}

# Run the check on a broken copy, which must miss exactly the named faults
expect_missed() {
  local name=$1
  local wanted=$2
  local dir=$work/$name
  note "running the check on the $name copy, log in $dir/check.log"
  if python3 tests/mbist_faults/run_faults.py --level "$name" --design design_mbist.json --rtl-dir "$dir/rtl" \
      --dir "$dir/run" --timeout "$timeout" > "$dir/check.log" 2>&1; then
    grep "^mbist-faults:" "$dir/check.log"
    note "FAILED, the check passed the $name copy"
    status=1
    return
  fi
  grep "MISSED\|FAIL" "$dir/check.log"
  local missed found
  missed=$(sed -n "s/^mbist-faults: MISSED $name \([a-z0-9_]*\) .*/\1/p" "$dir/check.log" | sort | tr '\n' ' ')
  wanted=$(echo $wanted | tr ' ' '\n' | sort | tr '\n' ' ')
  found=$(grep -c "^mbist-faults: found $name " "$dir/check.log")
  if [ "$missed" != "$wanted" ]; then
    note "FAILED, the check missed '${missed% }' instead of '${wanted% }' on the $name copy"
    status=1
  elif [ "$found" -ne $((total - $(echo $wanted | wc -w))) ]; then
    note "FAILED, $found runs found as expected on the $name copy, not every run but the missed ones"
    status=1
  else
    note "PASS, the $name copy misses exactly '${wanted% }' and passes the other $found runs"
  fi
}

# Copy the patched RTL for one broken copy
copy_rtl() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/rtl"
  cp "$rtl"/*.sv "$work/$1/rtl/"
}

# Blind bit 40 of the candidate table's compare
rm -rf "$work"
copy_rtl blinded
note "blinding bit 40 of the candidate table's compare"
if python3 tests/mbist_faults/blind_compare.py "$work/blinded/rtl" --bit 40 > "$work/blinded/blind.log" 2>&1; then
  cat "$work/blinded/blind.log"
  expect_missed blinded "table_stuck0 table_stuck1 table_rise table_coupling"
else
  cat "$work/blinded/blind.log"
  note "FAILED, no blinded copy"
  status=1
fi

# Judge the table's compare one cycle off, which only a fault seen first by the
# last element shows, since that element reads on every cycle
copy_rtl late_judge
note "judging the candidate table's compare outside its judge cycle"
wrapper=$work/late_judge/rtl/golconda_sram_64x64.sv
if grep -q "end else if (read_judge && |group_differs) begin" "$wrapper"; then
  sed -i 's/end else if (read_judge \&\& |group_differs) begin/end else if (!read_judge \&\& |group_differs) begin/' "$wrapper"
  expect_missed late_judge "table_final"
else
  note "FAILED, no judged fail update in $wrapper"
  status=1
fi

if [ $status -ne 0 ]; then
  note "FAILED"
  exit 1
fi
note "PASS, every broken copy fails the check on exactly its own faults"
