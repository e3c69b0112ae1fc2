# 130 MHz grade settings

# Spare cells
# Grid groups stand at the placed cell nearest each step's centre. On release
# 1.2's placed layout 13 grid groups had no cell within 25 um, west and east
# of the logic and in the channels between the SRAMs.
set spare_near_logic 1

# Nets routed again on the routed layout
# The open extractor, reading this layout's DEF as sign-off does, left the
# route of this spare group's tie net in two pieces (one of 85,407 nets had
# partial parasitics, run 142), while the layout tool's own extraction and
# LVS found it whole. Routing the net again in the shift-mode stage gives it
# another shape.
set reroute_nets {spare_r04_c03_tie_1_lo}
