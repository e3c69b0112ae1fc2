# Golconda-ABD sign-off configuration: the memory self-test level's power and static drop
# while the scan chains shift random data at 25 MHz. Run with --only power,ir.
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
name = "golconda_abd_mbist-shift"
design = "design_mbist_shift.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
