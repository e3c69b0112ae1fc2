# Golconda-ABD sign-off configuration: the level's power and static drop on
# the workload at the slow corner, for the table of power by corner. Run with --only power,ir.
include = ["signoff/golconda_abd_mbist.toml"]
name = "golconda_abd_mbist-slow"

[power]
corner = "slow_1p08V_125C"
