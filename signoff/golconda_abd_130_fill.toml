# Golconda-ABD sign-off configuration: the filled GDS of golconda_abd_130
# (make g130-fill), run with --only drc to judge the fill stage with the kit's
# main, extra and density rules, as signoff/golconda_abd_fill.toml does for
# golconda_abd. The database is the unfilled one.
include = [
  "signoff/golconda_abd_130.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd_130-fill"
design = "design_130.json"

[files]
synth = "build/g130/synth/golconda_abd.v"
def = "build/g130/flow/final.def"
gds = "build/g130/flow/final_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
density = true
extra_rules = true
