# Golconda-ABD sign-off configuration: golconda_abd_130's layout with the kit's
# extra DRC rules, run once on the release layout with --only drc
include = [
  "signoff/golconda_abd_130.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd_130-extra"
# The extra rules took 2 hours 39 minutes on release 1.1's layout in this
# outline, close to the 180 minutes that the step is given by default, so each
# time-out is doubled
patience = 2
design = "design_130.json"

[files]
synth = "build/g130/synth/golconda_abd.v"
def = "build/g130/flow/final.def"
gds = "build/g130/flow/final.gds"

[decks]
extra_rules = true

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
