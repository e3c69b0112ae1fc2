# Golconda-ABD sign-off configuration: golconda_abd's layout with the kit's
# extra DRC rules, run once on the release layout with --only drc
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd-extra"
# The extra rules took 2 hours 39 minutes on release 1.1's layout in this
# outline, close to the 180 minutes that the step is given by default, so each
# time-out is doubled
patience = 2
design = "design.json"

[files]
synth = "build/synth/golconda_abd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[decks]
extra_rules = true
