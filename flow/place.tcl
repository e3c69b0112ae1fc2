# Placement

set input_db $::env(FLOW_BUILD)/2_3_pdn.odb
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Fence the Viterbi detector near the message pins, so that its ACS and
# survivor array are placed as one cluster
set viterbi_cells {}
set viterbi_area 0.0
foreach inst [$block getInsts] {
  if {[string match *u_viterbi.* [$inst getName]]} {
    lappend viterbi_cells $inst
    set master [$inst getMaster]
    set viterbi_area [expr {$viterbi_area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
  }
}
if {[llength $viterbi_cells] > 0} {
  set side [expr {sqrt($viterbi_area / $viterbi_density)}]
  set centre_x [expr {[$core xMin] / double($units) + $viterbi_centre * $core_width}]
  set bottom [expr {[$core yMin] / double($units) + $viterbi_lift}]
  set region [odb::dbRegion_create $block viterbi]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($centre_x - $side / 2) * $units)}] [expr {round($bottom * $units)}] \
    [expr {round(($centre_x + $side / 2) * $units)}] [expr {round(($bottom + $side) * $units)}]
  foreach inst $viterbi_cells {
    $region addInst $inst
  }
  puts [format "place: Viterbi fence %.0f um square for %d cells, %.0f um2" $side [llength $viterbi_cells] $viterbi_area]
}

# Buffer every signal port, so that each meets a cell of its own
buffer_ports

# Place once by wire length to stitch the chains by location
global_placement -density $place_density
source [file join [file dirname [info script]] chains.tcl]
write_db $build_dir/3_1_stitched.odb

# Give every tie load its own tie cell. Synthesis ties the reset pins of all
# registers without a reset to one cell, and the repair would buffer that
# constant net across the die, where the flow's timing sees no slew on it.
# A tie whose load lies in the Viterbi fence joins the fence.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
set fenced_ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set region [[$load getInst] getRegion]
      if {$load ne $iterm && $region ne "NULL" && [$inst getRegion] eq "NULL"} {
        $region addInst $inst
        incr fenced_ties
      }
    }
  }
}
puts "place: ties [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_tie*]], $fenced_ties moved into the Viterbi fence"

# Buffer the inputs that port buffering leaves out, those held by case
# analysis. Repairs take out buffers put in by hand unless they are kept.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered]
  set_dont_touch $buffer
}

# Place again with timing
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement

# Spare cells, placed among the placed logic and kept from the repairs
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fanout, which also builds the scan_en tree
lift_test_controls
repair_design
hold_test_controls
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Report the placed design at the slow corner
estimate_parasitics -placement
set cell_area 0.0
set placed_macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set placed_macro_area [expr {$placed_macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set placed_core_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
set summary [list \
  cells $cells \
  cell_area_um2 [format %.0f $cell_area] \
  macro_area_um2 [format %.0f $placed_macro_area] \
  core_um [format "%.2f x %.2f" [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}]] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $placed_macro_area) / $placed_core_area}]] \
  setup_wns_ns [format %.3f [worst_slack -max]] \
  setup_tns_ns [format %.3f [total_negative_slack -max]] \
  hold_wns_ns [format %.3f [worst_slack -min]]]
set handle [open $build_dir/3_place.summary w]
foreach {name value} $summary {
  puts $handle "$name $value"
  puts "place: $name $value"
}
close $handle

set report $build_dir/3_place.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
