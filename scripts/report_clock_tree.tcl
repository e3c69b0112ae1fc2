# Clock tree report

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [setting TREE_DB build/flow/6_final.odb]
set corner [setting TREE_CORNER slow]
set spef_file [setting TREE_SPEF ""]
set sdc_files [setting TREE_SDC constraints/func.sdc]
set work_dir [setting TREE_DIR build/ctree]
foreach file [concat $db_file $spef_file $sdc_files] {
  if {![file exists $file]} {
    error "clock_tree: no file $file"
  }
}
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}

# Load one corner alone
# With both corners in one session, the latency behind a clock gate can take
# the slow corner's delay up to the gate and the fast one after it.
source flow/settings.tcl
source flow/extract.tcl
file mkdir $work_dir
set typ_libs [concat $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $sram_masters {string cat $sram_lib_dir/${master}_typ_1p20V_25C.lib}]]
dict set corner_capacitance typ 1.0
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
puts "clock_tree: reading $db_file at the $corner corner"
read_db $db_file
set block [ord::get_db_block]

# Read or extract the routed parasitics, else estimate them from placement
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$routed} {
  set base $work_dir/[file rootname [file tail $db_file]]
  read_routed_parasitics $base $corner
  set parasitics "extracted"
} else {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_tree: parasitics $parasitics"

# Refuse parasitics of another layout
# A SPEF of another layout is read with warnings alone, and its nets then
# lack some of their pins, which the timer reports as partly annotated.
if {$parasitics ne "placement estimate"} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock_tree: no annotation count in: $annotation"
  }
  if {$partial > 0} {
    error "clock_tree: $partial drivers are only partly annotated, so the parasitics do not fit [file tail $db_file]"
  }
}

# Read the constraints against the built tree
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Sort a cell into its role in the clock network
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match sg13g2_slgcp* $name] || [string match sg13g2_lgcp* $name]} {
    return gate
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_dl[hl]} $name]} {
    return latch
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    return register
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk a clock from its port to the sinks
# Each entry of the queue is a net, the number of buffers and gates above
# it, the nearest gate above it, if any, and the number of gates above it.
proc walk_clock {port} {
  global block tree
  set tree($port,buffers) {}
  set tree($port,gates) {}
  set tree($port,sinks) {}
  set tree($port,other) {}
  set tree($port,nets) {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 "" 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level gate gates_above
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend tree($port,nets) $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      switch $kind {
        buffer {
          lappend tree($port,buffers) [list $inst [expr {$level + 1}] $gate]
          lappend queue [list [output_net $inst] [expr {$level + 1}] $gate $gates_above]
        }
        gate {
          if {$pin ne "CLK"} {
            lappend tree($port,other) $iterm
            continue
          }
          lappend tree($port,gates) [list $inst [expr {$level + 1}] $gate]
          lappend queue [list [output_net $inst] [expr {$level + 1}] $inst [expr {$gates_above + 1}]]
        }
        register - latch - sram {
          lappend tree($port,sinks) [list $iterm $kind $level $gate $gates_above]
        }
        default {
          lappend tree($port,other) $iterm
        }
      }
    }
  }
}

# Name a clock buffer's role from its name and its loads
proc buffer_role {inst gate} {
  set name [$inst getName]
  if {[string match axil_clk_delay* $name]} {
    return root_delay
  }
  if {[string match hold* $name]} {
    return hold
  }
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [cell_kind [[$iterm getInst] getMaster]]
    }
  }
  set place [expr {$gate eq "" ? "free" : "gated"}]
  if {"sram" in $loads} {
    return sram_tap
  }
  if {"register" in $loads || "latch" in $loads} {
    return ${place}_leaf
  }
  if {[llength $loads] == 1 && [lindex $loads 0] eq "buffer"} {
    return ${place}_chain
  }
  return ${place}_trunk
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Locate a pin in microns
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set units [$::block getDbUnitsPerMicron]
  list [expr {$x / double($units)}] [expr {$y / double($units)}]
}

proc port_point {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set units [$::block getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Half the perimeter of the box round a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [port_point [$bterm getName]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Routed length of a net in microns, or its span where it has no wires
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [net_span $net]
  }
  expr {[$wire getLength] / double([$::block getDbUnitsPerMicron])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  return "no driver"
}

proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Find the registers that capture an SRAM's read data, through buffers and inverters
proc capture_flops {sram} {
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
      if {[regexp {^sg13g2_s?df} $master]} {
        lappend flops $load
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [output_net $load]
      }
    }
  }
  return [lsort -unique $flops]
}

set report_file $work_dir/clock_tree_[file rootname [file tail $db_file]]_$corner.rpt
set report [open $report_file w]
proc say {text} {
  puts $::report $text
  puts "clock_tree: $text"
}
set net_file $work_dir/clock_nets_[file rootname [file tail $db_file]]_$corner.tsv
set net_table [open $net_file w]
puts $net_table [join {clock net driver length_um wire_pf pin_pf register_pin_pf} \t]
say "database [file tail $db_file], corner $corner, parasitics $parasitics, constraints [join [lmap sdc $sdc_files {file tail $sdc}] {, }]"

# Report each clock
foreach port $clock_ports {
  walk_clock $port
  set buffer_count [llength $tree($port,buffers)]
  set gate_count [llength $tree($port,gates)]
  set sinks $tree($port,sinks)
  set kinds {}
  foreach sink $sinks {
    dict incr kinds [lindex $sink 1]
  }
  say [format "%s: %d buffers, %d clock gates, %d sinks (%s), %d other clock loads" $port $buffer_count $gate_count \
    [llength $sinks] [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] [llength $tree($port,other)]]
  foreach iterm $tree($port,other) {
    say "  other load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Count buffers by role and master
  set roles {}
  foreach role {root_delay free_trunk free_chain free_leaf gated_trunk gated_chain gated_leaf sram_tap hold} {
    dict set roles $role 0
  }
  set masters {}
  set role_masters {}
  set leaf_loads {}
  set leaf_sinks {}
  set leaf_spans {}
  foreach entry $tree($port,buffers) {
    lassign $entry inst level gate
    set role [buffer_role $inst $gate]
    set master [[$inst getMaster] getName]
    dict incr roles $role
    dict incr masters $master
    dict update role_masters $role counts {
      dict incr counts $master
    }
    if {[string match *_leaf $role]} {
      set loads [llength [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      dict incr leaf_loads [expr {$loads >= 5 ? "5-8" : ($loads >= 3 ? "3-4" : $loads)}]
      lappend leaf_sinks $loads
      lappend leaf_spans [net_span [output_net $inst]]
    }
  }
  say "  buffers by role: [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
  say "  buffers by cell: [join [lmap {master count} [lsort -stride 2 $masters] {string cat "$master $count"}] {, }]"
  foreach role [dict keys $roles] {
    if {[dict exists $role_masters $role]} {
      set counts [lsort -stride 2 [dict get $role_masters $role]]
      say "    $role: [join [lmap {master count} $counts {string cat "$master $count"}] {, }]"
    }
  }
  say "  leaf buffers by sinks driven: [join [lmap {loads count} [lsort -stride 2 $leaf_loads] {string cat "$loads: $count"}] {, }]"
  if {[llength $leaf_sinks] > 0} {
    say [format "  sinks per leaf buffer: mean %.2f, max %d; leaf net span mean %.1f um, max %.1f um" \
      [mean $leaf_sinks] [tcl::mathfunc::max {*}$leaf_sinks] [mean $leaf_spans] [tcl::mathfunc::max {*}$leaf_spans]]
  }
  set gate_masters {}
  foreach entry $tree($port,gates) {
    dict incr gate_masters [[[lindex $entry 0] getMaster] getName]
  }
  if {$gate_count > 0} {
    say "  clock gates by cell: [join [lmap {master count} [lsort -stride 2 $gate_masters] {string cat "$master $count"}] {, }]"
  }

  # Collect levels, arrivals and slews at the register and latch sinks
  set levels {}
  set buffer_levels {}
  set gate_levels {}
  set arrivals {}
  set slews {}
  set gated_arrivals {}
  set free_arrivals {}
  set xs {}
  set ys {}
  set distances {}
  lassign [port_point $port] port_x port_y
  foreach sink $sinks {
    lassign $sink iterm kind level gate gates_above
    if {$kind eq "sram"} {
      continue
    }
    lappend levels $level
    lappend buffer_levels [expr {$level - $gates_above}]
    lappend gate_levels $gates_above
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend distances [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $arrivals] == 0 || $arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_sink $pin_name
    }
    lappend arrivals $arrival
    lappend slews [get_property $pin slew_max_rise]
    if {$gate eq ""} {
      lappend free_arrivals $arrival
    } else {
      lappend gated_arrivals $arrival
    }
  }
  lassign [stats $levels] level_min level_mean level_max
  say [format "  levels %d to %d (mean %.1f)" $level_min $level_max $level_mean]
  lassign [stats $buffer_levels] low average high
  say [format "  buffers above a sink %d / %.2f / %d (min / mean / max)" $low $average $high]
  lassign [stats $gate_levels] low average high
  say [format "  clock gates above a sink %d / %.2f / %d (min / mean / max)" $low $average $high]
  say [format "  sinks span %.0f x %.0f um, %.0f um from the port at the mean and %.0f um at most" \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] [mean $distances] [tcl::mathfunc::max {*}$distances]]
  lassign [stats $arrivals] arrival_min arrival_mean arrival_max
  say [format "  insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
    $arrival_min $arrival_mean $arrival_max [expr {$arrival_max - $arrival_min}]]
  say "  latest sink $latest_sink"
  say [format "  largest slew at a sink %.3f ns" [tcl::mathfunc::max {*}$slews]]
  foreach {label values} [list "ungated" $free_arrivals "gated" $gated_arrivals] {
    if {[llength $values] > 0} {
      lassign [stats $values] low mean high
      say [format "  %s sinks: %d, arrival %.3f / %.3f / %.3f ns" $label [llength $values] $low $mean $high]
    }
  }

  # Count registers and buffers under each clock gate
  set registers_per_gate {}
  set buffers_per_gate {}
  foreach entry $tree($port,gates) {
    set gate [lindex $entry 0]
    dict set registers_per_gate $gate 0
    dict set buffers_per_gate $gate 0
  }
  foreach sink $sinks {
    set gate [lindex $sink 3]
    if {$gate ne ""} {
      dict incr registers_per_gate $gate
    }
  }
  foreach entry $tree($port,buffers) {
    set gate [lindex $entry 2]
    if {$gate ne ""} {
      dict incr buffers_per_gate $gate
    }
  }
  if {$gate_count > 0} {
    set bins {1 4 5 7 8 8 9 16 17 32 33 64 65 128 129 100000}
    set histogram {}
    foreach {low high} $bins {
      set count 0
      set buffers 0
      dict for {gate registers} $registers_per_gate {
        if {$registers >= $low && $registers <= $high} {
          incr count
          incr buffers [dict get $buffers_per_gate $gate]
        }
      }
      if {$count > 0} {
        set range [expr {$low == $high ? $low : ($high > 9999 ? "$low+" : "$low-$high")}]
        lappend histogram [format "%s registers: %d gates, %d buffers under them" $range $count $buffers]
      }
    }
    set gated_registers [tcl::mathop::+ {*}[dict values $registers_per_gate]]
    say [format "  registers per gate: mean %.1f" [expr {$gated_registers / double($gate_count)}]]
    foreach line $histogram {
      say "    $line"
    }
  }

  # Measure the clock wires and their load
  set total_length 0.0
  set longest_length -1.0
  set unrouted 0
  set scene [sta::cmd_scene]
  set wire_load 0.0
  set pin_load 0.0
  set register_load 0.0
  foreach net $tree($port,nets) {
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
    set length [net_length $net]
    set total_length [expr {$total_length + $length}]
    if {$length > $longest_length} {
      set longest_length $length
      set longest_net $net
    }
    set timing_net [get_nets [$net getName]]
    set wire [expr {[$timing_net wire_capacitance $scene max] * 1e12}]
    if {$wire == 0.0 && [$net getWire] ne "NULL" && $parasitics ne "placement estimate"} {
      error "clock_tree: routed clock net [$net getName] has no parasitics"
    }
    set pins [expr {[$timing_net pin_capacitance $scene max] * 1e12}]
    set registers 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [cell_kind [[$iterm getInst] getMaster]] in {register latch}} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set registers [expr {$registers + [[$pin liberty_port] capacitance $scene max] * 1e12}]
      }
    }
    set wire_load [expr {$wire_load + $wire}]
    set pin_load [expr {$pin_load + $pins}]
    set register_load [expr {$register_load + $registers}]
    puts $net_table [join [list $port [$net getName] [net_driver $net] [format %.1f $length] \
      [format %.5f $wire] [format %.5f $pins] [format %.5f $registers]] \t]
  }
  set measure [expr {$unrouted > 0 ? "$unrouted of [llength $tree($port,nets)] nets unrouted, taken as half-perimeter" : "routed"}]
  say [format "  clock wire %.0f um on %d nets (%s)" $total_length [llength $tree($port,nets)] $measure]
  say [format "  longest clock net %s, %.0f um, driven by %s" [$longest_net getName] $longest_length [net_driver $longest_net]]
  say [format "  clock net load %.2f pF: wire %.2f pF, pins %.2f pF, of them register clock pins %.2f pF" \
    [expr {$wire_load + $pin_load}] $wire_load $pin_load $register_load]
}
close $net_table

# Check each SRAM clock tap against its capture registers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set flop_arrivals [lmap flop [capture_flops $inst] {clock_arrival [$flop getName]/CLK}]
  set sram_arrival [clock_arrival [$inst getName]/A_CLK]
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / double([llength $flop_arrivals])}]
  say [format "SRAM %s: clock %.3f ns, %d capture registers at %.3f ns mean, advance %.3f ns" [$inst getName] \
    $sram_arrival [llength $flop_arrivals] $flop_mean [expr {$flop_mean - $sram_arrival}]]
}

# Add the tool's own skew and the worst slacks
say [format "worst setup slack %.3f ns, worst hold slack %.3f ns" [worst_slack -max] [worst_slack -min]]
close $report
report_clock_skew >> $report_file
puts "clock_tree: report in $report_file, clock nets in $net_file"
