# Golconda-ABD sign-off configuration: the memory self-test level's power and
# static drop while the self-test runs, from the twelfth bench run's activity
# between the core taking START and DONE. Run with --only power,ir.
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
name = "golconda_abd_mbist-selftest"
design = "design_mbist.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

[power]
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
