# Endpoint slacks with a given SPEF

# Fail with a reason the caller can grep
proc fail {message} {
  puts "time_with_spef: FAIL: $message"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Check the inputs before the long reads
set odb [input TIME_ODB]
set spef [input TIME_SPEF]
set libs [input TIME_LIBS]
set sdcs [input TIME_SDC]
set corner [input TIME_CORNER]
set role [input TIME_ROLE]
set mode [input TIME_MODE]
set sides [input TIME_SIDES]
set table [input TIME_TABLE]
set root [expr {[info exists ::env(TIME_ROOT)] ? $::env(TIME_ROOT) : [pwd]}]
foreach file [concat $odb $spef $libs $sdcs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach side $sides {
  if {$side ni {max min}} {
    fail "TIME_SIDES holds '$side', not max or min"
  }
}
set root [file normalize $root]
set sdcs [lmap file $sdcs {file normalize $file}]
set started [clock seconds]

# Read the cells, the layout and the wires
puts "time_with_spef: reading $odb"
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
if {[ord::get_db_block] eq "NULL"} {
  fail "$odb holds no block"
}

# Match the SPEF's hierarchy divider while it is read
proc read_wires {spef} {
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "*NAME_MAP*" $line] || [string match "*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $text
  if {$failed} {
    fail "read_spef $spef: $message"
  }

  # A net or pin that the layout lacks is only warned of, and its wires are lost
  set problems [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {[llength $problems]} {
    fail "[llength $problems] messages reading $spef, first: [lindex $problems 0]"
  }
}
puts "time_with_spef: reading $spef"
read_wires $spef

# Source the constraints from the project root
# The port budgets in the SDC are taken from clock arrivals on the routed
# tree, so the wires are read before it and again after it, because the timer
# keeps the reduced nets that the SDC's queries built.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach sdc $sdcs {
  puts "time_with_spef: reading $sdc"
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "$sdc: $message"
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_wires $spef

# Keep each endpoint's worst slack on each side
# Path enumeration over every endpoint takes half an hour on this block, so
# the slack is read from each endpoint pin instead, which takes seconds.
set endpoints [lmap pin [sta::endpoints] {list [get_full_name $pin] $pin}]
set rows {}
foreach side $sides {
  set count 0
  set worst {}
  foreach item [lsort -index 0 $endpoints] {
    lassign $item name pin
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      fail "slack '$slack' at $name is not a number"
    }
    if {abs($slack) > 1e20} {
      continue
    }
    lappend rows [list $name $side $slack]
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {!$count} {
    fail "no $side paths were timed"
  }
  puts [format "time_with_spef: %s %d endpoints, worst slack %.3f ns" $side $count $worst]
}

# Report the named endpoints' worst paths in full
if {[info exists ::env(TIME_PATHS)]} {
  foreach endpoint $::env(TIME_PATHS) {
    foreach side $sides {
      report_checks -path_delay $side -to $endpoint -fields {cap slew input_pins net} -digits 4
    }
  }
}

# Write the table, closed by an end line so that a cut table is caught
file mkdir [file dirname $table]
set handle [open $table.part w]
puts $handle "endpoint\tside\tslack_ns"
foreach row $rows {
  lassign $row endpoint side slack
  puts $handle [format "%s\t%s\t%.6f" $endpoint $side $slack]
}
puts $handle "end\t[llength $rows]"
close $handle
file rename -force $table.part $table
puts "time_with_spef: wrote $table with [llength $rows] rows in [expr {[clock seconds] - $started}] s"
