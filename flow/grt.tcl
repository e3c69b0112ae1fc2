# Global routing

set input_db $::env(FLOW_BUILD)/4_2_scan_hold.odb
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
tighten_input_hold

# Leave routing room on the crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: before repair setup_wns_ns [format %.3f [worst_slack -max]] hold_wns_ns [format %.3f [worst_slack -min]]"

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repaired.rpt

# Protect long nets into gates
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement -verbose

write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $build_dir/5_1_grt.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 >> $build_dir/5_1_grt.rpt
puts "grt: setup_wns_ns [format %.3f [worst_slack -max]] setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts "grt: hold_wns_ns [format %.3f [worst_slack -min]] hold_tns_ns [format %.3f [total_negative_slack -min]]"
