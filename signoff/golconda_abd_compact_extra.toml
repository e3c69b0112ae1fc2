# Golconda-ABD sign-off configuration: the compact derivative's layout with the
# kit's extra DRC rules, run once on the release layout with --only drc
include = [
  "signoff/golconda_abd_compact.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd_compact.feed_points.toml",
]
name = "golconda_abd_compact-extra"
# The extra rules ran on one core for more than the 180 minutes that the
# step is given by default on this layout (run 80). A patience of 1.7
# (306 minutes) lets the run end, or time out, within one working session
patience = 1.7
design = "design.json"

[files]
synth = "build/compact/synth/golconda_abd.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

[decks]
extra_rules = true
