# Finish

# Start from the routed repair, or from a later stage that a layout adds
set input_db $::env(FLOW_BUILD)/$::env(FLOW_FINISH_FROM).odb
source [file join [file dirname [info script]] open.tcl]

# Fill the rows, without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
