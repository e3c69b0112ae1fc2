# Compact derivative settings

# Outline
# The die is sized down from its area cap at the same 1.7:1. Each side of the
# core is snapped down to the site and row grid once the margins are taken off,
# so the die never exceeds the cap. Release 1.2's placed cells and the SRAMs
# (2,445,317 um2) then fill 68.0% of the core.
set die_area_cap 3689806.0
set core_width [format %.2f [expr {floor((sqrt($die_area_cap * $aspect_ratio) - 2 * $core_margin_x) / $track_pitch_x) * $track_pitch_x}]]
set core_height [format %.2f [expr {floor((sqrt($die_area_cap / $aspect_ratio) - 2 * $core_margin_y) / 3.78) * 3.78}]]
set utilization_window {66.0 71.0}

# Macros
# The columns stand flush with the core's side edges. A strip between a column
# and the edge drew the nets between the bands and the channels past the
# SRAMs' outer ends and overflowed there. About 400 nets leave each slot
# pair's channel through its mouth, and 150 um gives the mouth about 480
# tracks on Metal3 and Metal5 after the routing adjustments.
set column_inset 0.0
set slot_channel 150.0

# Power grid
# Twice release 1.2's pitch halves the via stacks that block Metal2 and Metal4
# on the denser rows. The drop stays far inside 2%, and the offset centres the
# 33 straps on the core.
set tm1_pitch 151.20
set tm1_offset 32.88

# Placement
# The rows are 62% full against 45% in release 1.2, so the global placer's
# target and the detector's fence are raised above the mean row density.
set place_density 0.70
set viterbi_density 0.65

# Spare cells
set spare_near_logic 1

