# Metal-only ECO on the finished base layout
#
# Starts from the base's routed and filled database and applies the patch
# (ECO_PATCH): spares leave their ties and loads move to them. No cell is
# added, removed, resized or moved. The touched nets lose their wires and are
# routed again, incrementally. Writes to ECO_BUILD.

set input_db $::env(FLOW_BUILD)/6_final.odb
set eco_dir $::env(ECO_BUILD)
source [file join [file dirname [info script]] .. flow open.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] apply_patch.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Record every cell's master and place
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set cells_before [llength [$block getInsts]]

# Patch, then route the touched nets again
global_route -start_incremental
set touched [apply_patch $::env(ECO_PATCH) $max_fanout]
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "metal_eco: [dict size $touched] nets touched, wires removed from $destroyed"
global_route -end_incremental
detailed_route -output_drc $eco_dir/7_metal_eco_drc.rpt -droute_end_iter $route_iterations
set handle [open $eco_dir/7_metal_eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "metal_eco: drc_markers $markers"
puts "metal_eco: antenna_nets [check_antennas]"

# The base layers must be as they were: same cells, masters, places and
# orientations
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]
      || $cell_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal_eco: FAIL, $name was added, resized or moved"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != $cells_before} {
  puts "metal_eco: FAIL, the base layers changed ($changed cells, [llength [$block getInsts]] of $cells_before)"
  exit 1
}
puts "metal_eco: base layers unchanged, $cells_before cells"

write_db $eco_dir/7_metal_eco.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Report the patched layout at both corners
file delete {*}[read_routed_parasitics $eco_dir/7_metal_eco {slow fast}]
foreach corner {slow fast} {
  puts [format "metal_eco: %s setup_wns_ns %.3f hold_wns_ns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $eco_dir/7_metal_eco.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 >> $eco_dir/7_metal_eco.rpt
report_checks -through [get_nets eco_held_row_0] -path_delay max -digits 3 >> $eco_dir/7_metal_eco.rpt
