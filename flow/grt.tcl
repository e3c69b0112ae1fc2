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
# Where a level sets a power recovery margin, downsize the cells whose paths
# keep that much setup slack, ahead of the hold repair
if {[info exists recover_power_margin]} {
  # Keep the buffers and inverters after each SRAM's A_DOUT as the setup
  # repair sized them. The SRAM reads are held to release 1.2's slack, and a
  # trial that downsized an A_DOUT buffer from sg13g2_buf_8 to sg13g2_buf_2
  # took 0.13 ns from the worst read.
  set read_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            continue
          }
          if {[dict exists $read_buffers [$cell getName]]} {
            continue
          }
          dict set read_buffers [$cell getName] [[$cell getMaster] getName]
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  repair_timing -recover_power 100 -setup_margin $recover_power_margin

  # Restore the read buffers that the recovery resized. Marking them
  # dont_touch instead stopped the recovery altogether.
  set restored 0
  dict for {name master} $read_buffers {
    set cell [[ord::get_db_block] findInst $name]
    if {[[$cell getMaster] getName] ne $master} {
      $cell swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "grt: $restored of [dict size $read_buffers] SRAM read buffers restored after the power recovery"
}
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
