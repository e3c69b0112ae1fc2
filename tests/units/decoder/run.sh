#!/usr/bin/env bash
# Decoder unit tests: vectors from the model, then the fit and demodulator testbenches in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${DECODER_BUILD:-$root/build/decoder}
vectors=$build/vectors
viterbi=${DECODER_VITERBI:-$root/rtl/golconda_viterbi.sv}
mkdir -p "$build" "$vectors"

echo "== detector from $viterbi"
echo "== writing vectors"
if ! python3 "$here/make_vectors.py" "$vectors" "$@"; then
  echo "FAIL decoder unit tests: no vectors"
  exit 1
fi

status=0
for bench in fit demod; do
  echo "== building tb_$bench"
  verilator --binary --timing -Wno-fatal -j 4 --assert -Wno-lint -Wno-style \
    --top-module tb_$bench --Mdir "$build/obj_$bench" -o tb_$bench \
    "$root/rtl/golconda_pkg.sv" "$root/rtl/golconda_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.v" \
    "$root/rtl/golconda_fit.sv" "$viterbi" "$root/rtl/golconda_demod.sv" \
    "$here/tb_$bench.sv" > "$build/build_$bench.log" 2>&1 || { echo "FAIL tb_$bench: build, see $build/build_$bench.log"; status=1; continue; }
  echo "== running tb_$bench"
  if ! "$build/obj_$bench/tb_$bench" +vectors="$vectors" | tee "$build/run_$bench.log"; then
    status=1
  fi
  grep -q "^PASS tb_$bench" "$build/run_$bench.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS decoder unit tests"
else
  echo "FAIL decoder unit tests"
fi
exit $status
