#!/usr/bin/env bash
# Cancellation depth run
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/depth
mkdir -p "$build"

# Take the model from DEPTH_MODEL when it is set, to measure another version
model=${DEPTH_MODEL:-$root/model}
name=${DEPTH_NAME:-depth}
PYTHONPATH=$model python3 "$root/tests/depth/run_depth.py" --output "$build/$name.json" "$@" \
  2>&1 | tee "$build/$name.log"
exit "${PIPESTATUS[0]}"
