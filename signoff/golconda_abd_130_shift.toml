# Golconda-ABD sign-off configuration: the 130 MHz grade's power and static drop
# while the scan chains shift random data at 25 MHz. Run with --only power,ir.
include = [
  "signoff/golconda_abd_130.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
name = "golconda_abd_130-shift"
design = "design_130_shift.json"

[files]
synth = "build/g130/synth/golconda_abd.v"
def = "build/g130/flow/final.def"
gds = "build/g130/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
