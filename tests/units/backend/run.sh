#!/usr/bin/env bash
# Build and run the framer, message output and regenerator tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/regen/units
model_flag=""
case "${1:-}" in
  --break-model)
    model_flag="--break-model"
    build=$root/build/regen/units-broken
    ;;
  --seed)
    model_flag="--seed $2"
    build=$root/build/regen/units-seed
    ;;
esac
mkdir -p "$build"

echo "== vectors from the model"
PYTHONPATH=$root/model python3 "$root/tests/units/backend/vectors.py" "$build" $model_flag || exit 1

status=0
echo "== tables against the model"
for table in steps sine cordic; do
  module=$root/rtl/golconda_regen_$table.sv
  if ! diff <(PYTHONPATH=$root/model python3 "$root/tests/units/backend/tables.py" $table) \
            <(grep -E "^ +[38]'d[0-9]+ *:" "$module") > /dev/null; then
    echo "FAIL golconda_regen_$table.sv differs from the model"
    status=1
  fi
done

run_bench() {
  local top=$1
  shift
  echo "== build $top"
  verilator --binary --timing --assert -Wno-fatal -j 4 -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/obj_$top" "$@" \
    "$root/tests/units/backend/$top.sv" > "$build/$top.build.log" 2>&1 || {
      tail -20 "$build/$top.build.log"; echo "FAIL $top (build)"; status=1; return; }
  echo "== run $top"
  (cd "$build" && "./obj_$top/V$top") > "$build/$top.log" 2>&1
  local code=$?
  grep -E "^(burst|framer|write-back|ERROR|PASS|FAIL)|Assertion|%Error" "$build/$top.log" | head -60
  if [ $code -ne 0 ] || ! grep -q "^PASS $top" "$build/$top.log"; then
    echo "FAIL $top"
    status=1
  fi
}

run_bench tb_framer "$root/rtl/golconda_framer.sv" "$root/rtl/golconda_msg_out.sv" \
  "$root/rtl/golconda_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.v"
run_bench tb_regen "$root/rtl/golconda_regen.sv" "$root/rtl/golconda_regen_steps.sv" \
  "$root/rtl/golconda_regen_sine.sv" "$root/rtl/golconda_regen_cordic.sv" \
  "$root/rtl/golconda_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.v"

if [ $status -eq 0 ]; then
  echo "PASS backend unit tests"
else
  echo "FAIL backend unit tests"
fi
exit $status
