# Clock tree

set input_db $::env(FLOW_BUILD)/3_place.odb
source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree, to tap them again after it is built.
# A_BIST_CLK goes with A_CLK where both are on one net, because the Liberty
# times A_DOUT from A_CLK alone and a later BIST clock would launch self-test
# reads later than timed. Where it is tied off, it stays as it is.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set bist_pin [$inst findITerm A_BIST_CLK]
    set with_bist [expr {$bist_pin ne "NULL" && [$bist_pin getNet] eq $net}]
    lappend srams [list $inst $net $with_bist]
    $pin disconnect
    if {$with_bist} {
      $bist_pin disconnect
    }
  }
}

# Build the trees
# The cells' Liberty allows a fanout of 8, which binds the tree's leaves too.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_max_slew
set_propagated_clock [all_clocks]

# Read the constraints again so that port delays count from the built tree
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
tighten_input_hold
estimate_parasitics -placement

# Delay the axil_clk tree until its registers are clocked with those of clk.
# The two clocks are one synchronous pair, and the small axil_clk tree
# otherwise runs more than a nanosecond ahead of the clk tree. Delay cells
# close most of the gap without passing it, and buffers trim the rest.
set port_net [[$block findBTerm axil_clk] getNet]
set pin_x [[[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox] xMin]
set added 0
set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
foreach {master step last_share} $axil_delay_cells {
  while {$lag > $step * $last_share && $added < $axil_delay_limit} {
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] axil_clk_delay_$added]
    set net [odb::dbNet_create $block axil_clk_delayed_$added]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm X] connect $net
    $delay setLocation $pin_x [expr {round(($core_margin_y + 3.78 * ($added + 1)) * $units)}]
    $delay setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set new_lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axil_clk slow]}]
    set step [expr {$lag - $new_lag}]
    set lag $new_lag
  }
}
puts [format "cts: axil_clk delayed by %d cells, its registers now %.3f ns ahead of clk" $added $lag]

# Follow a tree buffer's input back through buffers to the net it hangs from
proc tree_source {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the registers that capture an SRAM's read data, through buffers and
# inverters. The self-test's capture register inside the SRAM's own wrapper is
# left out: it stands at the pins behind a clock gate of its own, and counting
# it moved the tap late for the functional reads.
proc capture_flops {sram} {
  set wrapper [string range [$sram getName] 0 end-[string length u_macro]]
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        if {[string first $wrapper [$load getName]] != 0} {
          lappend flops $load
        }
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[lindex [lmap out [$load getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
      }
    }
  }
  return [lsort -unique $flops]
}

# Tap each SRAM clock from the nearest buffer of its own tree whose arrival
# lies the planned advance ahead of the registers that capture its read data,
# to help the read path and the hold on its inputs. Only buffers under the
# SRAM's own clock net count, never a gated one.
foreach sram $srams {
  lassign $sram inst old_net with_bist
  set arrivals {}
  foreach flop [capture_flops $inst] {
    lappend arrivals [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  }
  set tap_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_advance}]
  lassign [$inst getLocation] sram_x sram_y
  set best ""
  set best_cost 1e30
  foreach buffer [$block getInsts] {
    if {![string match clkbuf* [$buffer getName]] || [tree_source $buffer] ne $old_net} {
      continue
    }
    # Leave room on the tap for both clock pins where A_BIST_CLK moves too
    if {[llength [[[$buffer findITerm X] getNet] getITerms]] > $max_fanout - $with_bist} {
      continue
    }
    set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    lassign [$buffer getLocation] x y
    set distance [expr {(abs($x - $sram_x) + abs($y - $sram_y)) / double($units)}]
    set cost [expr {abs($arrival - $tap_target) * 1000.0 + $tap_ps_per_um * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $buffer
    }
  }
  [$inst findITerm A_CLK] connect [[$best findITerm X] getNet]
  if {$with_bist} {
    [$inst findITerm A_BIST_CLK] connect [[$best findITerm X] getNet]
    puts "cts: [$inst getName] A_BIST_CLK moved with A_CLK"
  }

  # Give the tap the strongest buffer, since its net now reaches into the
  # pin channel and the SRAM clock pin has a slew limit of 0.6 ns
  $best swapMaster [[ord::get_db] findMaster $cts_root_buffer]
  puts [format "cts: %s clocked from %s, %.3f ns for a target of %.3f ns" \
    [$inst getName] [$best getName] [get_property [get_pins [$best getName]/X] arrival_max_rise] $tap_target]
}
estimate_parasitics -placement

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def

estimate_parasitics -placement
report_clock_skew > $build_dir/4_cts.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 3 >> $build_dir/4_cts.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 >> $build_dir/4_cts.rpt
puts "cts: setup_wns_ns [format %.3f [worst_slack -max]] setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts "cts: hold_wns_ns [format %.3f [worst_slack -min]] hold_tns_ns [format %.3f [total_negative_slack -min]]"
