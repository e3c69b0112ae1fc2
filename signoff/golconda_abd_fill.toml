# Golconda-ABD sign-off configuration: golconda_abd's layout with the fill
# stage's metal and active fill in its GDS (make fill), run with --only drc,lvs
# and the kit's density rules to judge that stage. The database is the
# unfilled one: the fill is added to the GDS alone, in the top cell. The
# kit's extra rules run too, since they hold the fillers' minimum width and
# space.
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd-fill"
design = "design.json"

[files]
synth = "build/synth/golconda_abd.v"
def = "build/flow/final.def"
gds = "build/flow/final_fill.gds"

[decks]
density = true
extra_rules = true
