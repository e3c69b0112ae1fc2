#!/usr/bin/env bash
# Peak picker unit test against the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/bank/picker
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "making vectors from the model"
python3 "$root/tests/units/peak_picker/make_vectors.py" "$build/vectors"

echo "building"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
  --top-module tb_peak_picker -Mdir "$build/obj" -o tb_peak_picker \
  "$root/rtl/golconda_pkg.sv" \
  "$root/rtl/golconda_peak_picker.sv" \
  "$root/rtl/golconda_clock_gate.sv" \
  "$root/rtl/golconda_sram_64x64.sv" \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/units/peak_picker/tb_peak_picker.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "running"
(cd "$build/vectors" && "$build/obj/tb_peak_picker") | tee "$build/run.log"
if grep -q "^PASS peak_picker" "$build/run.log"; then
  echo "PASS peak_picker unit test"
else
  echo "FAIL peak_picker unit test"
  exit 1
fi
