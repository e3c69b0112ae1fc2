# Golconda-ABD sign-off configuration: the memory self-test level, release
# 1.2's design with the self-test of eco/mbist_rtl.diff, laid out in release
# 1.2's outline
include = [
  "signoff/golconda_abd_mbist.limits.toml",
  "signoff/golconda_abd.common.toml",
  "signoff/golconda_abd.grade_117.toml",
  "signoff/golconda_abd.feed_points.toml",
  "signoff/golconda_abd.decks.toml",
]
design = "design_mbist.json"

[files]
synth = "build/mbist/synth/golconda_abd.v"
def = "build/mbist/flow/final.def"
gds = "build/mbist/flow/final.gds"

# The level replaces release 1.2 in the same place of the chip, with the same
# ports in the same order along the same outline
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pin_order", "outline"]
reason = "the self-test level replaces release 1.2 in its place on the chip, with its outline, ports and pin order"

# Blind the candidate table's compare to bit 40, which its functional capture
# register does not hold, so the self-test misses faults there
[[fault]]
name = "mbist-compare-blind-bit40"
build = "make mbist-rtl && python3 tests/mbist_faults/blind_compare.py build/mbist/rtl --bit 40"
command = "make check-mbist-faults MBIST_FAULT_LEVELS=rtl"
says = "mbist-faults: MISSED rtl table_stuck0"
