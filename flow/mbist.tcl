# Memory self-test level settings

# The level keeps release 1.2's outline, macros, pins, power grid and spare
# plan, and adds the self-test's cells. Its layout also gets the routed
# shift-mode hold repair, with the scan input margin of the later layouts.
set scan_input_hold_margin 0.10
set shift_eco_hold_margin 0.10
