# Golconda-ABD sign-off configuration: the filled GDS of golconda_abd_compact
# (make compact-fill), run with --only drc to judge the fill stage with the kit's
# main, extra and density rules, as signoff/golconda_abd_fill.toml does for
# golconda_abd. The database is the unfilled one.
include = [
  "signoff/golconda_abd_compact.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd_compact.feed_points.toml",
]
name = "golconda_abd_compact-fill"
design = "design.json"

[files]
synth = "build/compact/synth/golconda_abd.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final_fill.gds"

[decks]
density = true
extra_rules = true
