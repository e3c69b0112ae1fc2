# Power by group

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "power_groups: FAIL: $message"
  exit 1
}

set db_file [setting POWER_DB build/flow/6_final.odb]
set corner [setting POWER_CORNER typ]
set spef_file [setting POWER_SPEF ""]
set activity_file [setting POWER_ACTIVITY ""]
set work_dir [setting POWER_DIR build/ctree]
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
if {$activity_file eq "" || ![file exists $activity_file]} {
  stop "no switching activity (POWER_ACTIVITY names sign-off's activity list)"
}

# Load one corner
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
puts "power_groups: reading $db_file at the $corner corner"
read_db $db_file
set block [ord::get_db_block]

# Read or extract the routed parasitics, else estimate them from placement
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$spef_file ne ""} {
  read_spef -corner $corner $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {$routed} {
  read_routed_parasitics $work_dir/power_[file rootname [file tail $db_file]] $corner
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
puts "power_groups: parasitics $parasitics"

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the activity
# The pin list is the one that sign-off's power check writes: a line a pin
# with its name (dots for the hierarchy and the pin divider), its
# transitions a second and its share of time high.
puts "power_groups: activity from $activity_file"
set rates {}
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
  if {[regexp {activity\((.+)\)["\}]?\s+\{([-0-9.eE+]+)\s+([-0-9.eE+]+)\}\s*$} $line -> name rate duty]} {
    dict set rates [subst -nocommands -novariables $name] [list [expr {$rate * 1e-9}] $duty]
  }
}
close $handle

# Annotate the pins and input ports
set annotated 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  set key_base [string map {\\ {}} $inst_name]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[dict exists $rates $key_base.$pin_name]} {
      lassign [dict get $rates $key_base.$pin_name] density duty
      set_power_activity -pins [get_pins $inst_name/$pin_name] -density $density -duty $duty
      incr annotated
    }
  }
}
foreach bterm [$block getBTerms] {
  set key [string map {\\ {}} [$bterm getName]]
  if {[dict exists $rates $key] && [$bterm getIoType] eq "INPUT"} {
    lassign [dict get $rates $key] density duty
    set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
  }
}
puts "power_groups: $annotated of [dict size $rates] listed pins annotated"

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
  if {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    return register
  }
  return logic
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Collect the clock network, from each clock port through buffers and gates
# Clock buffers that the activity list leaves out, such as those of a newer
# tree, take the activity of the gate output or port above them, since a
# buffer under a gate switches with the gate.
set clock_cells {}
set filled 0
foreach port $clock_ports {
  set period [get_property [get_clocks $port] period]
  set queue [list [list [[$block findBTerm $port] getNet] [list [expr {2.0 / $period}] 0.5]]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net activity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind ni {buffer gate} || ($kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      dict set clock_cells [$inst getName] 1
      set out [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set key [string map {\\ {} / .} [pin_name $out]]
      if {[dict exists $rates $key]} {
        lappend queue [list [$out getNet] [dict get $rates $key]]
      } elseif {$kind eq "buffer"} {
        lassign $activity density duty
        set_power_activity -pins [get_pins [pin_name $iterm]] -density $density -duty $duty
        set_power_activity -pins [get_pins [pin_name $out]] -density $density -duty $duty
        incr filled
        lappend queue [list [$out getNet] $activity]
      } else {
        lappend queue [list [$out getNet] $activity]
      }
    }
  }
}
puts "power_groups: $filled clock buffers took their activity from the tree above them"

# Sum the power of each group
set groups {clock register logic sram}
foreach group $groups {
  dict set totals $group {0.0 0.0 0.0 0.0}
  dict set counts $group 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    set group clock
  } else {
    set group [cell_kind $master]
    if {$group in {buffer gate}} {
      set group logic
    }
  }
  set power [sta::instance_power [get_cells $name] [sta::cmd_scene]]
  dict set totals $group [lmap sum [dict get $totals $group] value [lrange $power 0 3] {expr {$sum + $value}}]
  dict incr counts $group
}

# Report in mW
set report_file $work_dir/power_groups_[file rootname [file tail $db_file]]_$corner.rpt
set report [open $report_file w]
set lines [list "database [file tail $db_file], corner $corner, parasitics $parasitics" \
  "activity [file tail $activity_file]" \
  [format "%-10s %8s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]]
set sum 0.0
foreach group $groups {
  set sum [expr {$sum + [lindex [dict get $totals $group] 3]}]
}
foreach group $groups {
  lassign [dict get $totals $group] internal switching leakage total
  lappend lines [format "%-10s %8d %10.3f %10.3f %10.4f %10.3f %6.1f%%" $group [dict get $counts $group] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {100.0 * $total / $sum}]]
}
lappend lines [format "%-10s %8s %10s %10s %10s %10.3f" total "" "" "" "" [expr {$sum * 1e3}]]
foreach line $lines {
  puts $report $line
  puts "power_groups: $line"
}
close $report
report_power -corner $corner >> $report_file
puts "power_groups: report in $report_file"
