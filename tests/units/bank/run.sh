#!/usr/bin/env bash
# Bank unit test: builds at FFT_BRANCHES = 2 and 4 and compares with the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/bank
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
status=0

echo "making vectors from the model"
python3 "$root/tests/units/bank/make_vectors.py" "$build/vectors"

for branches in ${BRANCHES:-2 4}; do
  work=$build/branches$branches
  mkdir -p "$work"
  sed "s/localparam int FFT_BRANCHES = [0-9]*;/localparam int FFT_BRANCHES = $branches;/" \
    "$root/rtl/golconda_pkg.sv" > "$work/golconda_pkg.sv"
  echo "building with FFT_BRANCHES = $branches"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
    --top-module tb_bank -Mdir "$work/obj" -o tb_bank \
    "$work/golconda_pkg.sv" \
    "$root/rtl/golconda_bank_reference.sv" \
    "$root/rtl/golconda_fft.sv" \
    "$root/rtl/golconda_bin_max.sv" \
    "$root/rtl/golconda_correlator.sv" \
    "$root/rtl/golconda_clock_gate.sv" \
    "$root/rtl/golconda_sram_512x64.sv" \
    "$root/tests/models/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/units/bank/tb_bank.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
  echo "running with FFT_BRANCHES = $branches"
  (cd "$build/vectors" && "$work/obj/tb_bank") | tee "$work/run.log"
  if ! grep -q "^PASS bank" "$work/run.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS bank unit test"
else
  echo "FAIL bank unit test"
fi
exit $status
