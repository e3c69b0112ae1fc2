# Golconda-ABD sign-off configuration: the memory self-test level's layout with
# the kit's extra DRC rules, run once on the release layout with --only drc
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd_mbist-extra"
# The extra rules took 2 hours 39 minutes on release 1.1's layout in this
# outline, close to the 180 minutes that the step is given by default, so each
# time-out is doubled
patience = 2
design = "design_mbist.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

[decks]
extra_rules = true
