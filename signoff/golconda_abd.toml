# Golconda-ABD sign-off configuration: the release, which is the base layout
# after the metal-only ECO of eco/held_row.patch, which brings it to the RTL
# change of eco/held_row_rtl.diff
include = [
  "signoff/golconda_abd.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
design = "design_eco.json"

[files]
synth = "build/synth_new/golconda_abd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO changes wires and vias alone. The start is the base's routed and
# filled layout, and every cell, pin and the clock tree stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO on the base layout: spare cells take over the changed cone"
