# Golconda-ABD sign-off configuration: the level's power and static drop on
# the workload at the fast corner, where the supply current is highest (1.32 V), for the current density checks. Run with --only power,ir.
include = ["signoff/golconda_abd.toml"]
name = "golconda_abd-fast"

[power]
corner = "fast_1p32V_m40C"
