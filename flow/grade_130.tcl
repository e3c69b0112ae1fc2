# 130 MHz grade settings

# Spare cells
# Grid groups stand at the placed cell nearest each step's centre. On release
# 1.2's placed layout 13 grid groups had no cell within 25 um, west and east
# of the logic and in the channels between the SRAMs.
set spare_near_logic 1

