# Golconda-ABD sign-off configuration: release 1.2's power and static drop
# while the scan chains shift random data at 25 MHz. Run with --only power,ir.
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
name = "golconda_abd-shift"
design = "design_shift.json"

[files]
synth = "build/synth/golconda_abd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
