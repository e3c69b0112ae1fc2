# Golconda-ABD sign-off configuration: the 130 MHz grade, built from the RTL
# of release 1.2 in its outline and pin order
include = [
  "signoff/golconda_abd_130.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
design = "design_130.json"

[files]
synth = "build/g130/synth/golconda_abd.v"
def = "build/g130/flow/final.def"
gds = "build/g130/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The grade drops into release 1.2's place in the chip, so its ports, pins,
# pin order and outline are those of release 1.2's layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 130 MHz grade replaces release 1.2 in the same place of the chip"

# Power on the sustained workload, release 1.1's 36.8 mW goal scaled by the
# clock, for the same energy per cycle
[[goal]]
figure = "power_mw"
max = 40.7
