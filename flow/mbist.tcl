# Memory self-test level settings

# The level keeps release 1.2's outline, macros, pins, power grid and spare
# plan, and adds the self-test's cells.

# SRAM clock taps
# Each A_DOUT bit also drives the self-test's capture register at the pins, so
# the functional read arrives later (0.06 ns at the pin and a repair buffer of
# 0.19 ns on 44 of the 448 bits in the fourth layout). The tap stands 0.1 ns
# further ahead to give that back, which the SRAM inputs' setup can spare.
set sram_clock_advance 0.5

# Placement density
# The first layout with the RTL of release 1.7 drew 36.99 mW on the workload
# against the goal of 36.8 mW, 0.32 mW more than release 1.5, from longer
# wires: the ungated part of the clock tree had 42 more buffers (0.38 mW
# more) and the FFT registers' output nets switched 0.20 mW more. At a target
# density of 0.70 the placer packs the logic tighter, and the layout drew
# 35.63 mW (run 150).
set place_density 0.70

# Power recovery on the global routes
# The sixth layout drew 36.804 mW on the workload against the goal of
# 36.8 mW, with 0.42 mW more in the clock tree and 0.39 mW more in timing
# repair buffers than release 1.2, and 0.17 mW in the self-test's own cells.
# Its setup slack was +0.835 ns. The global-route stage downsizes the cells of
# paths with more than this slack, and then gives the buffers after each
# SRAM's A_DOUT their sizes back.
set recover_power_margin 1.0
