# Routed shift-mode hold repair

set input_db $::env(FLOW_BUILD)/5_3_eco.odb
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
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

# Leave the functional endpoints to the routed repair
# Hold is repaired here only where a shift takes its data: the scan inputs
# (SCD) and the scan_out ports. The D pins and the SRAM inputs have the same
# hold in both modes, and flow/eco.tcl already pads them to eco_hold_margin.
# Padding them again to this margin took functional setup slack from them.
set functional_ends {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  if {![regexp {/SCD$|^scan_out\[} $name]} {
    lappend functional_ends $pin
  }
}
set_false_path -hold -to $functional_ends
puts "shift_eco: [llength $functional_ends] functional endpoints left out"

# Count the hold endpoints under the margin at each corner
proc shift_hold_figures {stage} {
  set under {}
  foreach corner {fast slow} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $::shift_eco_hold_margin \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path_end slack] < $::shift_eco_hold_margin} {
        dict set under [get_full_name [$path_end pin]] 1
        incr count
      }
    }
    puts [format "shift_eco: %s %s hold_wns_ns %.3f hold_tns_ns %.3f under_margin %d" $stage $corner \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $count]
  }
  return [dict size $under]
}

# Write the worst shift hold paths
proc write_shift_report {file} {
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 > $file
  report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 >> $file
}

# Read the routed parasitics
file delete {*}[read_routed_parasitics $build_dir/5_4_shift_eco_before {slow fast}]
set under [shift_hold_figures before]
puts "shift_eco: before $under endpoints under $shift_eco_hold_margin ns"

# Leave the layout as it is when every end keeps the margin and no net is
# to be routed again (reroute_nets, from a level's settings)
if {![info exists reroute_nets]} {
  set reroute_nets {}
}
if {$under == 0 && [llength $reroute_nets] == 0} {
  puts "shift_eco: nothing to repair"
  write_db $build_dir/5_4_shift_eco.odb
  write_shift_report $build_dir/5_4_shift_eco.rpt
  exit
}

# Take the fillers out, then record each cell's master and place, and each net's pins
remove_fillers
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair hold
# Pad only the ends that miss the margin, with the repair's own option for
# that where the tools give one (ECO_HOLD_ARGS), as the routed repair does
global_route -start_incremental
set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
repair_timing -hold -hold_margin $shift_eco_hold_margin {*}$hold_args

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

# Count the new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)]} {
    incr added
  } elseif {[lindex $cell_before($name) 0] ne [[$inst getMaster] getName]} {
    puts "shift_eco: resized $name from [lindex $cell_before($name) 0] to [[$inst getMaster] getName]"
    incr resized
  }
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
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "shift_eco: no net $name to route again"
  }
  puts "shift_eco: routing $name again"
  dict set touched $name $net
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
puts "shift_eco: [dict size $touched] nets touched, wires removed from $destroyed"
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $build_dir/5_4_shift_eco_drc.rpt -droute_end_iter $route_iterations
set handle [open $build_dir/5_4_shift_eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "shift_eco: drc_markers $markers"
puts "shift_eco: antenna_nets [check_antennas]"

# Fill and connect supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_4_shift_eco.odb

# Report the repaired layout
file delete {*}[read_routed_parasitics $build_dir/5_4_shift_eco_after {slow fast}]
set under [shift_hold_figures after]
puts "shift_eco: after $under endpoints under $shift_eco_hold_margin ns"
puts "shift_eco: after buffers_added $added cells_resized $resized"
write_shift_report $build_dir/5_4_shift_eco.rpt
