# Golconda-ABD sign-off configuration: the self-test's power and static drop
# at the fast corner, for the current density checks, from the same window of
# the twelfth bench run as golconda_abd_mbist_selftest.toml. Run with
# --only power,ir.
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
name = "golconda_abd_mbist-selftest-fast"
design = "design_mbist.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
corner = "fast_1p32V_m40C"
