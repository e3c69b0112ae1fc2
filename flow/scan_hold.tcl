# Shift-mode hold

# Repair hold with the shift constraints alone. The functional constraints
# hold scan_en at 0, so they never time a chain from one flop to the next.
set input_db $::env(FLOW_BUILD)/4_cts.odb
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
tighten_input_hold
estimate_parasitics -placement
puts "scan_hold: before repair hold_wns_ns [format %.3f [worst_slack -min]] hold_tns_ns [format %.3f [total_negative_slack -min]]"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_2_scan_hold.odb
estimate_parasitics -placement
puts "scan_hold: hold_wns_ns [format %.3f [worst_slack -min]] hold_tns_ns [format %.3f [total_negative_slack -min]]"
puts "scan_hold: setup_wns_ns [format %.3f [worst_slack -max]]"
