# Hand-off views load check

source [file join [file dirname [info script]] .. flow settings.tcl]
set views_dir $::env(LOAD_VIEWS_DIR)
set top $::env(LOAD_TOP)
set reports $::env(LOAD_REPORTS)
set wrapper ${top}_wrapper
set instance u_block
file mkdir $reports
file delete {*}[glob -nocomplain $reports/paths_*.rpt]
set failures 0

proc fail {message} {
  puts "load_views: FAIL $message"
  incr ::failures
}

proc stop_if_failed {} {
  if {$::failures} {
    puts "load_views: FAIL with $::failures problems"
    exit 1
  }
}

# Find every view
foreach suffix {.gds .lef .v .pins _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef} {
  set file $views_dir/$top$suffix
  if {![file isfile $file] || [file size $file] == 0} {
    fail "view $file is missing or empty"
  }
}
stop_if_failed
puts "load_views: found all ten views in $views_dir"

# Read the netlist's ports, one bit at a time
set netlist_pins {}
set ports {}
set state before
set handle [open $views_dir/$top.v]
while {[gets $handle line] >= 0} {
  switch $state {
    before {
      if {[regexp "^\\s*module\\s+$top\\y" $line]} {
        set state header
      }
    }
    header {
      if {[string first ");" $line] >= 0} {
        set state declarations
      }
    }
    declarations {
      if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        lappend ports [list $name $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\]"}]]
        if {$msb eq ""} {
          dict set netlist_pins $name $direction
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set netlist_pins "$name\[$bit\]" $direction
        }
      } elseif {[string trim $line] ne ""} {
        break
      }
    }
  }
}
close $handle
if {![llength $ports]} {
  fail "no ports of module $top in $views_dir/$top.v"
}
stop_if_failed
puts "load_views: netlist $top has [llength $ports] ports, [dict size $netlist_pins] bits"

# Write a chip wrapper that holds one instance of the block
set handle [open $reports/$wrapper.v w]
puts $handle "module $wrapper ("
puts $handle [join [lmap port $ports {string cat "  " [lindex $port 0]}] ",\n"]
puts $handle ");"
foreach port $ports {
  lassign $port name direction range
  puts $handle "  $direction $range $name;"
}
puts $handle "  $top $instance ("
puts $handle [join [lmap port $ports {format "    .%s(%s)" [lindex $port 0] [lindex $port 0]}] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

# Load the kit's technology, the abstract and both timing models
read_lef $tech_lef
read_lef $views_dir/$top.lef
define_corners slow fast
read_liberty -corner slow $views_dir/${top}_slow.lib
read_liberty -corner fast $views_dir/${top}_fast.lib
read_verilog $reports/$wrapper.v
link_design $wrapper

# Place the block in a die with 100 um all round
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
set margin [expr {100 * $units}]
$block setDieArea [odb::new_Rect 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
place_inst -name $instance -location {100 100} -status FIRM
set placed [$block findInst $instance]
puts [format "load_views: placed %s of %s (%.2f x %.2f um) at %s, %s" $instance [$master getName] \
  [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
  [lmap value [$placed getLocation] {expr {$value / double($units)}}] [$placed getPlacementStatus]]

# Collect the abstract's pins and obstructions
set lef_pins {}
set supply_pins {}
set supply_spans {}
foreach mterm [$master getMTerms] {
  set layers {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes $box
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_pins [$mterm getName] [list [$mterm getSigType] $layers [llength $boxes]]
    dict set supply_spans [$mterm getName] [lmap box $boxes {list [$box yMin] [$box yMax]}]
    continue
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  dict set lef_pins [$mterm getName] [list [string tolower [$mterm getIoType]] $layers $x [llength $boxes]]
}
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "load_views: abstract has [dict size $lef_pins] signal pins, supply pins [dict keys $supply_pins], obstructions on [join $blocked {, }]"

# Check the abstract's own shape
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply_pins $name]} {
    fail "abstract has no supply pin $name"
  } elseif {[lindex [dict get $supply_pins $name] 0] ne $type || [lindex [dict get $supply_pins $name] 1] ne "TopMetal1"} {
    fail "supply pin $name is [lrange [dict get $supply_pins $name] 0 1], not $type on TopMetal1"
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked} {
    fail "abstract leaves $layer open"
  }
}
if {"TopMetal2" in $blocked} {
  fail "abstract blocks TopMetal2, which the chip's supply straps need"
}
dict for {name pin} $lef_pins {
  if {[lindex $pin 1] ne "Metal2" || [lindex $pin 3] != 1} {
    fail "pin $name has [lindex $pin 3] shapes on [lindex $pin 1], not one on Metal2"
  }
}

# Feed the grid from straps where the chip runs them
# The straps are centred where the drop analysis put its sources, VDD at
# 50 um + k * 100 um above the block's south edge and VSS 50 um above each
# VDD strap. Their width is the chip's choice, 10 um here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -macro -name feed -instances $instance -starts_with POWER -halo {0 0 0 0}
add_pdn_stripe -grid feed -layer TopMetal2 -width 10 -pitch 100 -spacing 40 -offset 50
add_pdn_connect -grid feed -layers {TopMetal1 TopMetal2}
pdngen

# Count a via at every crossing of a strap with a supply shape of its net
foreach {net first} {VDD 50 VSS 100} {
  if {![dict exists $supply_spans $net]} {
    continue
  }
  set crossings 0
  for {set centre [expr {$first * $units}]} {$centre < [$master getHeight]} {incr centre [expr {100 * $units}]} {
    foreach span [dict get $supply_spans $net] {
      if {[lindex $span 0] <= $centre && $centre <= [lindex $span 1]} {
        incr crossings
      }
    }
  }
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      }
    }
  }
  if {$vias != $crossings} {
    fail "$net has $vias vias from TopMetal2 for $crossings crossings"
  } else {
    puts "load_views: feed $net has a via at each of its $crossings crossings with the TopMetal2 straps"
  }
}

# Compare the abstract's pins with the netlist, both timing models and the pin file
proc compare_pins {what pins} {
  foreach name [dict keys $::lef_pins] {
    if {![dict exists $pins $name]} {
      fail "$name of the abstract is not in $what"
    } elseif {[dict get $pins $name] ne [lindex [dict get $::lef_pins $name] 0]} {
      fail "$name is [lindex [dict get $::lef_pins $name] 0] in the abstract and [dict get $pins $name] in $what"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::lef_pins $name]} {
      fail "$name of $what is not in the abstract"
    }
  }
  puts "load_views: [dict size $pins] pins in $what"
}

compare_pins "the netlist" $netlist_pins

foreach corner {slow fast} {
  set library ${top}_$corner
  set liberty_pins {}
  foreach pin [get_lib_pins $library/$top/*] {
    dict set liberty_pins [get_name $pin] [get_property $pin direction]
  }
  compare_pins "the $corner model" $liberty_pins
  sta::with_output_to_variable text [list report_lib_cell $library/$top]
  foreach {name type} {VDD power VSS ground} {
    if {![regexp -line "^\\s*$name\\s+$type\\s*\$" $text]} {
      fail "the $corner model has no $type pin $name"
    }
  }
}

set file_pins {}
set file_order {}
set handle [open $views_dir/$top.pins]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name direction x y layer
  dict set file_pins $name $direction
  lappend file_order $name
  if {[dict exists $lef_pins $name]} {
    lassign [dict get $lef_pins $name] - lef_layer lef_x
    if {abs($x - $lef_x) > 0.005 || $layer ne $lef_layer} {
      fail "$name lies at $x on $layer in the pin file and at $lef_x on $lef_layer in the abstract"
    }
  }
}
close $handle
compare_pins "the pin file" $file_pins

# Check the west to east order against the order fixed at RTL freeze
set planned_order {}
set handle [open $::env(LOAD_PIN_ORDER)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "group *" $line]} {
    continue
  }
  lappend planned_order $line
}
close $handle
if {$file_order ne $planned_order} {
  set index 0
  while {[lindex $file_order $index] eq [lindex $planned_order $index]} {
    incr index
  }
  fail "pin order differs from [file tail $::env(LOAD_PIN_ORDER)] at position $index: [lindex $file_order $index] for [lindex $planned_order $index]"
} else {
  puts "load_views: pin order west to east matches [file tail $::env(LOAD_PIN_ORDER)], [llength $planned_order] pins"
}

# Clock the wrapper as the chip would, at the periods of the level's own
# function-mode constraints view and at the block's margins and derates
set handle [open $views_dir/${top}_func.sdc]
set sdc_text [read $handle]
close $handle
set periods {}
foreach clock {clk axil_clk} {
  set found [regexp -all -inline -line "^\\s*create_clock\\s+-name\\s+$clock\\s+-period\\s+(\\S+)\\s" $sdc_text]
  if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]] || [lindex $found 1] <= 0} {
    fail "${top}_func.sdc gives no single period for $clock"
    continue
  }
  dict set periods $clock [lindex $found 1]
}
stop_if_failed
set clk_period [dict get $periods clk]
set axil_period [dict get $periods axil_clk]
if {abs($axil_period - 2.0 * $clk_period) > 0.001} {
  fail "${top}_func.sdc gives axil_clk $axil_period ns, not twice clk's $clk_period ns"
}
stop_if_failed
puts [format "load_views: clocks from %s_func.sdc, clk %.3f ns, axil_clk %.3f ns" $top $clk_period $axil_period]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 $clk_period] [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {from to} {clk axil_clk axil_clk clk} {
  set_clock_uncertainty -setup 0.35 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_case_analysis 0 [get_ports {test_mode scan_en scan_in[*]}]
set_load 0.010 [all_outputs]

# Put every port's external delay at zero, so that each slack is the time
# left to the chip, counted from the clock edge at the block's pin
set interfaces {
  samples   clk      input  {smp_valid smp_ch0_i[*] smp_ch0_q[*] smp_ch1_i[*] smp_ch1_q[*]}
  ready     clk      input  {m_axis_tready}
  stream    clk      output {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
  axil_in   axil_clk input  {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
  axil_out  axil_clk output {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}
}
foreach {name clock direction pattern} $interfaces {
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $pattern]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $pattern]
  }
}

# Leave the reset pins untimed, as asynchronous inputs of the synchronizers
set_false_path -from [get_ports {rst_n axil_rst_n}]

# Report the arcs, insertion delays and port paths at each corner
foreach corner {slow fast} {
  set library ${top}_$corner
  sta::with_output_to_variable text [list report_lib_cell $library/$top]
  set handle [open $reports/arcs_$corner.rpt w]
  puts -nonewline $handle $text
  close $handle
  set roles {}
  foreach line [split [string range $text [string first "Timing arcs" $text] end] \n] {
    if {[string first " -> " $line] >= 0} {
      continue
    }
    if {[regexp {^\s{2}([a-zA-Z].*)$} $line -> role]} {
      dict incr roles [string map {"Reg Clk to Q" clock-to-output} [string trim $role]]
    }
  }
  puts "load_views: $corner arcs [join [lmap {role count} $roles {string cat $role " " $count}] {, }]"

  report_clock_latency -include_internal_latency -corner $corner -digits 3 > $reports/latency_$corner.rpt
  foreach clock {clk axil_clk} {
    sta::with_output_to_variable text [list report_clock_latency -include_internal_latency -corner $corner -clock $clock -digits 3]
    if {[regexp -line {^\s*([\d.]+)\s+([\d.]+) latency$} $text -> early late]} {
      puts "load_views: $corner $clock insertion $early to $late ns"
    } else {
      fail "no insertion delay for $clock at $corner"
    }
  }

  foreach {name clock direction pattern} $interfaces {
    set points [get_ports $pattern]
    foreach {check delay} {setup max hold min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $points -path_delay $delay -corner $corner -group_path_count 1]
      } else {
        set paths [find_timing_paths -to $points -path_delay $delay -corner $corner -group_path_count 1]
      }
      if {![llength $paths]} {
        fail "no $check path for $name at $corner"
        continue
      }
      set path [lindex $paths 0]
      puts [format "load_views: %s %s %-8s %-6s slack %7.3f ns at %s" $corner $check $name $direction \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      if {$direction eq "input"} {
        report_checks -from $points -path_delay $delay -corner $corner -format full_clock_expanded >> $reports/paths_$corner.rpt
      } else {
        report_checks -to $points -path_delay $delay -corner $corner -format full_clock_expanded >> $reports/paths_$corner.rpt
      }
    }
  }
}

stop_if_failed

# Time the netlist view with its parasitics and each mode's constraints
# A netlist or SPEF left over from another layout still links, so check that
# the parasitics cover every driven net, and that the slow corner gives the
# slack that the views session reported on the layout itself.
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $views_dir/$top.v
foreach mode {func shift} {
  link_design $top
  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${top}_$corner.spef
  }
  read_sdc $views_dir/${top}_$mode.sdc

  # Count the driven nets that the parasitics miss
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr missed
    }
  }
  set partial unknown
  regexp {Found (\d+) partially unannotated} $text -> partial
  if {$partial ne "0" || $missed} {
    fail "$mode: the SPEF views miss $missed driven nets of the netlist in full and $partial in part"
  }

  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "load_views: netlist %s %s setup %.3f ns hold %.3f ns" $mode $corner $setup $hold]
  }
  set log $views_dir/views_$mode.log
  if {![file isfile $log]} {
    fail "no $log to compare the netlist's timing with"
    continue
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp "views: $mode slow setup_wns_ns (\\S+) hold_wns_ns (\\S+)" $text -> logged_setup logged_hold]} {
    fail "$log gives no slack of the $mode mode"
  } elseif {abs([worst_slack -max -corner slow] - $logged_setup) > 0.0015 || abs([worst_slack -min -corner slow] - $logged_hold) > 0.0015} {
    fail "$mode: the netlist views time to [format "%.3f and %.3f" [worst_slack -max -corner slow] [worst_slack -min -corner slow]] ns at slow, the layout to $logged_setup and $logged_hold ns"
  } else {
    puts "load_views: netlist $mode slow matches the layout, setup $logged_setup ns hold $logged_hold ns"
  }
}

stop_if_failed
puts "load_views: PASS, the views of $top load, link and time at both corners"
