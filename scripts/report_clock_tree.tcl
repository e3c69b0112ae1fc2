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
set work_dir [setting TREE_DIR build/ctree]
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

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
# it, and the nearest gate above it, if any.
proc walk_clock {port} {
  global block tree
  set tree($port,buffers) {}
  set tree($port,gates) {}
  set tree($port,sinks) {}
  set tree($port,other) {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level gate
    set queue [lrange $queue 1 end]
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
          lappend queue [list [output_net $inst] [expr {$level + 1}] $gate]
        }
        gate {
          if {$pin ne "CLK"} {
            lappend tree($port,other) $iterm
            continue
          }
          lappend tree($port,gates) [list $inst [expr {$level + 1}] $gate]
          lappend queue [list [output_net $inst] [expr {$level + 1}] $inst]
        }
        register - latch - sram {
          lappend tree($port,sinks) [list $iterm $kind $level $gate]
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
say "database [file tail $db_file], corner $corner, parasitics $parasitics"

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
  set leaf_loads {}
  foreach entry $tree($port,buffers) {
    lassign $entry inst level gate
    set role [buffer_role $inst $gate]
    dict incr roles $role
    dict incr masters [[$inst getMaster] getName]
    if {[string match *_leaf $role]} {
      set loads [llength [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      dict incr leaf_loads [expr {$loads >= 5 ? "5-8" : ($loads >= 3 ? "3-4" : $loads)}]
    }
  }
  say "  buffers by role: [join [lmap {role count} $roles {string cat "$role $count"}] {, }]"
  say "  buffers by cell: [join [lmap {master count} [lsort -stride 2 $masters] {string cat "$master $count"}] {, }]"
  say "  leaf buffers by sinks driven: [join [lmap {loads count} [lsort -stride 2 $leaf_loads] {string cat "$loads: $count"}] {, }]"

  # Collect levels, arrivals and slews at the register and latch sinks
  set levels {}
  set arrivals {}
  set slews {}
  set gated_arrivals {}
  set free_arrivals {}
  foreach sink $sinks {
    lassign $sink iterm kind level gate
    if {$kind eq "sram"} {
      continue
    }
    lappend levels $level
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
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
  lassign [stats $arrivals] arrival_min arrival_mean arrival_max
  say [format "  insertion delay %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
    $arrival_min $arrival_mean $arrival_max [expr {$arrival_max - $arrival_min}]]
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
}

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
puts "clock_tree: report in $report_file"
