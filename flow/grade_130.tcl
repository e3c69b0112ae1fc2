# 130 MHz grade settings

# Spare cells
# Grid groups stand at the placed cell nearest each step's centre. On release
# 1.2's placed layout 13 grid groups had no cell within 25 um, west and east
# of the logic and in the channels between the SRAMs.
set spare_near_logic 1

# Scan input hold margin
# Shift-mode hold is repaired before routing alone, where the placement
# estimate of a scan input's short path is slow. On this grade's layouts
# scan_in[0], which feeds the axil_clk reset synchronizer, met hold there
# (+0.103 ns on the second) and kept only +0.041 and +0.048 ns in sign-off
# once routed, because its buffer's delay fell from 0.125 to 0.059 ns. The
# margin covers that 0.06 ns on every scan input.
set scan_input_hold_margin 0.10
