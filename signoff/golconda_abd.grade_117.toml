# Golconda-ABD 117.5 MHz grade: modes and power goal

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power on the sustained workload, 15% below the 43.3 mW of release 1.0
[[goal]]
figure = "power_mw"
max = 36.8
