#!/usr/bin/env bash
# Control unit tests
set -u
cd "$(dirname "$0")/../../.."
build=build/control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $build
status=0
tests=${*:-slot_buffer sequencer regs_reset top}

verilate() {
  local name=$1
  shift
  echo "building $name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_$name \
    -Mdir $build/obj_$name -o tb_$name "$@" > $build/$name.build.log 2>&1
}

for test in $tests; do
  case $test in
    slot_buffer)
      if verilate slot_buffer -DFUNCTIONAL rtl/golconda_pkg.sv rtl/golconda_sram_512x64.sv \
          $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          rtl/golconda_slot_buffer.sv tests/units/control/tb_slot_buffer.sv; then
        for seed in 1 2 3; do
          echo "generating slot buffer vectors, seed $seed"
          PYTHONPATH=model python3 tests/units/control/slot_buffer_vectors.py $build/slot_buffer_$seed.vec $seed || status=1
          $build/obj_slot_buffer/tb_slot_buffer +vectors=$build/slot_buffer_$seed.vec > $build/slot_buffer_$seed.log
          grep -v "^- " $build/slot_buffer_$seed.log
          grep -q "^PASS slot_buffer" $build/slot_buffer_$seed.log || status=1
        done
      else
        echo "FAIL slot_buffer: build failed, see $build/slot_buffer.build.log"
        status=1
      fi
      ;;
    sequencer)
      if verilate sequencer rtl/golconda_pkg.sv rtl/golconda_sequencer.sv rtl/golconda_regs.sv \
          rtl/golconda_reset_sync.sv rtl/golconda_clock_gate.sv tests/models/sg13g2_slgcp_1.v \
          tests/units/control/tb_sequencer.sv; then
        $build/obj_sequencer/tb_sequencer | tee $build/sequencer.log
        grep -q "^PASS sequencer" $build/sequencer.log || status=1
      else
        echo "FAIL sequencer: build failed, see $build/sequencer.build.log"
        status=1
      fi
      ;;
    regs_reset)
      if verilate regs_reset rtl/golconda_regs.sv rtl/golconda_clock_gate.sv tests/models/sg13g2_slgcp_1.v \
          tests/units/control/tb_regs_reset.sv; then
        $build/obj_regs_reset/tb_regs_reset | tee $build/regs_reset.log
        grep -q "^PASS regs_reset" $build/regs_reset.log || status=1
      else
        echo "FAIL regs_reset: build failed, see $build/regs_reset.build.log"
        status=1
      fi
      ;;
    top)
      if verilate top_smoke -DFUNCTIONAL rtl/golconda_pkg.sv $(ls rtl/*.sv | grep -v golconda_pkg.sv) \
          $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
          $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/models/sg13g2_slgcp_1.v \
          tests/units/control/tb_top_smoke.sv; then
        for case in tests/cases/noise.case tests/cases/two_windows.case; do
          name=$(basename $case .case)
          $build/obj_top_smoke/tb_top_smoke +case=$case > $build/top_smoke_$name.log
          grep -v "^- " $build/top_smoke_$name.log
          grep -q "^PASS top_smoke" $build/top_smoke_$name.log || status=1
          echo "comparing $name with the model"
          PYTHONPATH=model python3 -m golconda.top $case > $build/top_smoke_$name.expected
          grep -E "^(MSG|COUNT)" $build/top_smoke_$name.log > $build/top_smoke_$name.seen
          if diff $build/top_smoke_$name.expected $build/top_smoke_$name.seen; then
            echo "PASS top_smoke $name against the model"
          else
            echo "FAIL top_smoke $name against the model"
            status=1
          fi
        done
      else
        echo "FAIL top_smoke: build failed, see $build/top_smoke.build.log"
        status=1
      fi
      ;;
  esac
done

if [ $status -eq 0 ]; then
  echo "PASS control"
else
  echo "FAIL control"
fi
exit $status
