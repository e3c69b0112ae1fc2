# Golconda-ABD sign-off configuration: release 1.2, the 117.5 MHz grade
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
design = "design.json"

[files]
synth = "build/synth/golconda_abd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
