# Golconda-ABD sign-off configuration: the compact derivative, release 1.2's
# design laid out in a smaller outline
include = [
  "signoff/golconda_abd_compact.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd_compact.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
design = "design.json"

[files]
synth = "build/compact/synth/golconda_abd.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# The derivative takes release 1.2's ports in the same order along the south
# edge of a smaller outline
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative replaces release 1.2 in a smaller place of the chip, with the same ports in the same order"
