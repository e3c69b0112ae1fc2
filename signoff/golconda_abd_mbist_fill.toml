# Golconda-ABD sign-off configuration: the filled GDS of golconda_abd_mbist
# (make mbist-fill), run with --only drc to judge the fill stage with the kit's
# main, extra and density rules, as signoff/golconda_abd_fill.toml does for
# golconda_abd. The database is the unfilled one.
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd_mbist-fill"
design = "design_mbist.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final_fill.gds"

[decks]
density = true
extra_rules = true
