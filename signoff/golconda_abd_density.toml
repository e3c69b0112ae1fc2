# Golconda-ABD sign-off configuration: golconda_abd's layout with the kit's
# density rules, run with --only drc to learn what metal and active fill the
# block leaves to the chip. No level holds fill, and the rules fail (run 182)
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
]
name = "golconda_abd-density"
design = "design.json"

[files]
synth = "build/synth/golconda_abd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[decks]
density = true
