# Routed repair

set input_db $::env(FLOW_BUILD)/5_2_route.odb
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
tighten_input_hold
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Report slack at both corners and the count of broken limits
proc eco_figures {stage} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
    puts [format "eco: %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $stage $corner \
      [dict get $figures setup_$corner] [dict get $figures hold_$corner]]
  }
  lift_test_controls
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  hold_test_controls
  puts [format "eco: %s slew %d capacitance %d fanout %d" $stage \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
  return $figures
}

# Write the path and limit reports
proc write_eco_report {file} {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 > $file
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 >> $file
  lift_test_controls
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  hold_test_controls
}

# Read the routed parasitics
# Sign-off's own SPEF, where one is given, replaces the flow's extraction net
# by net. Nets that it lacks keep the flow's values, so a file from an older
# layout still leaves every net timed.
file delete {*}[read_routed_parasitics $build_dir/5_3_eco_before {slow fast}]
set signoff_parasitics [expr {[info exists ::env(ECO_PARASITICS)] ? $::env(ECO_PARASITICS) : ""}]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  if {$signoff_parasitics ne "" && [file exists $signoff_parasitics/$name.spef]} {
    puts "eco: $corner parasitics from $signoff_parasitics/$name.spef"
    read_spef -corner $corner $signoff_parasitics/$name.spef
  }
}
set before [eco_figures before]

# Leave the layout as routed when every slack keeps its margin and no limit is broken
set needed 0
foreach corner {slow fast} {
  if {[dict get $before setup_$corner] < $setup_margin || [dict get $before hold_$corner] < $eco_hold_margin} {
    set needed 1
  }
}
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  set needed 1
}
if {!$needed} {
  puts "eco: nothing to repair"
  write_db $build_dir/5_3_eco.odb
  write_eco_report $build_dir/5_3_eco.rpt
  exit
}

# Record each cell's master and place, and each net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair limits, then setup and hold, at both corners
global_route -start_incremental
lift_test_controls
repair_design
hold_test_controls
repair_timing -setup -setup_margin $setup_margin
# Pad only the ends that miss the hold margin, with the repair's own option
# for that where the tools give one (ECO_HOLD_ARGS), to keep the change small
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_args

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Remove the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, wires removed from $destroyed"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter $route_iterations
set handle [open $build_dir/5_3_eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "eco: drc_markers $markers"
puts "eco: antenna_nets [check_antennas]"

# Fill and connect supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_3_eco.odb

# Report the repaired layout
file delete {*}[read_routed_parasitics $build_dir/5_3_eco_after {slow fast}]
eco_figures after
write_eco_report $build_dir/5_3_eco.rpt
