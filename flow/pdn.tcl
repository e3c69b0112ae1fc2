# Power grid

set input_db $::env(FLOW_BUILD)/2_2_scan.odb
source [file join [file dirname [info script]] open.tcl]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The block's supply pins are its TopMetal1 straps, where the chip's TopMetal2 lands.
# Metal5 straps run only over the macros, because over the rows they would lie
# parallel to the rails and block the via stacks from Metal1 to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Metal5 straps cross the macros' Metal4 supply pins. VDD! covers only the 38.8 um
# next to the pin edge, so the pitch puts at least two VDD straps on it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
write_db $build_dir/2_3_pdn.odb
write_def $build_dir/2_3_pdn.def

# Check that every rail and macro pin reaches the straps
check_power_grid -net VDD
check_power_grid -net VSS
