# Detailed routing

set input_db $::env(FLOW_BUILD)/5_1_grt.odb
source [file join [file dirname [info script]] open.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
tighten_input_hold
read_guides $build_dir/5_1_grt.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations

# Repair load, slew and hold on the extracted routes, and route the changed
# nets again.
# Placement estimates put the clock arrivals near twice their extracted
# value, so the SRAM inputs, whose hold at the slow corner is 1.04 ns, meet
# hold on the estimates and miss it by up to 0.6 ns once routed.
extract_parasitics -ext_model_file $rcx_rules
puts "route: before repair setup_wns_ns [format %.3f [worst_slack -max]] hold_wns_ns [format %.3f [worst_slack -min]]"
global_route -start_incremental
lift_test_controls
repair_design
hold_test_controls
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def

# Report the routed design
set handle [open $build_dir/5_2_route_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "route: drc_markers $markers"
extract_parasitics -ext_model_file $rcx_rules
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $build_dir/5_2_route.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 >> $build_dir/5_2_route.rpt
puts "route: setup_wns_ns [format %.3f [worst_slack -max]] setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts "route: hold_wns_ns [format %.3f [worst_slack -min]] hold_tns_ns [format %.3f [total_negative_slack -min]]"
