# Write the metal-only patch of the held-row guard
#
# Reads the base layout (PATCH_DB) and the changed cone, synthesized from the
# ECO's RTL onto the spare cells' types (PATCH_CONE), and writes the patch
# (PATCH_OUT) that eco/apply_patch.tcl applies:
#
#   use SPARE CELL               a spare that the patch takes over
#   net NAME                     a new net
#   pin SPARE PIN NET            a spare's pin, taken off its tie or left open, onto NET
#   source SPARE PIN INST/PIN    a spare's input onto the signal that INST/PIN drives
#   move INST PIN NET            a load taken off its net onto NET
#
# The cone gives the new low bit of held_row from scan[1] and scan[2]. The
# frozen RTL reads scan[1] where the ECO's RTL reads that bit, and its other
# reads of scan[1] (the quadrant and the running registers' enable) OR it
# with scan[2], which the substitution leaves unchanged. So every functional
# load of scan[1] in the detector moves to the cone's output; the scan path,
# which must shift scan[1] itself, stays.

set input_db $::env(PATCH_DB)
source [file join [file dirname [info script]] .. flow open.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "patch: FAIL, $message"
  exit 1
}

set unit u_demod.u_viterbi
set signals [dict create scan_1 "$unit.scan\\\[1\\\]" scan_2 "$unit.scan\\\[2\\\]"]
set replaced scan_1
set output held_row_0
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}

# The register that drives each cone input
proc register_of {base} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first "$base\$" $name] == 0 && [$inst findITerm Q] ne "NULL"} {
      return $inst
    }
  }
  fail "no register named $base"
}

# The nets that carry one signal: the driver's net and those behind buffers
proc signal_nets {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal]} {
        foreach pattern $::buffer_masters {
          if {[string match $pattern [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet]
              }
            }
          }
        }
      }
    }
  }
  return $nets
}

proc is_buffer {inst} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Functional loads of the replaced signal: every input that is not a buffer
# of the signal itself and not a scan input
set register [register_of [dict get $signals $replaced]]
set loads {}
foreach net [signal_nets [[$register findITerm Q] getNet]] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [is_buffer $inst] || $pin in {SCD SCE}} {
      continue
    }
    if {[string first "$unit." [$inst getName]] != 0} {
      fail "[$inst getName]/$pin reads [dict get $signals $replaced] outside the detector"
    }
    lappend loads [list [$inst getName] $pin]
  }
}
if {[llength $loads] == 0} {
  fail "no functional load of [dict get $signals $replaced]"
}
if {[llength $loads] > $max_fanout} {
  fail "[llength $loads] loads, more than one spare output may drive"
}

# Centre of the loads
set sum_x 0
set sum_y 0
foreach load $loads {
  lassign [[$block findInst [lindex $load 0]] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $loads]}]
set centre_y [expr {$sum_y / [llength $loads]}]

# Read the cone's gates
set handle [open $::env(PATCH_CONE)]
set text [read $handle]
close $handle
set gates {}
foreach {all master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
    lappend connections $pin $net
  }
  lappend gates [list $master $name $connections]
}
if {[llength $gates] == 0} {
  fail "the cone netlist holds no gate"
}

# Take the nearest free spare of each gate's type
set used {}
set lines {}
set cone_nets [dict create]
foreach gate $gates {
  lassign $gate master name connections
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
        || [$inst getName] in $used} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best [$inst getName]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare $master"
  }
  lappend used $best
  lappend lines "use $best $master"
  puts [format "patch: gate %s (%s) on spare %s, %.1f um from the loads' centre" $name $master $best \
    [expr {$best_distance / double($units)}]]
  foreach {pin net} $connections {
    if {[dict exists $signals $net]} {
      set driver [register_of [dict get $signals $net]]
      lappend lines "source $best $pin [$driver getName]/Q"
    } else {
      set eco_net [expr {$net eq $output ? "eco_$output" : "eco_cone_[string map {\\ "" [ _ ] _} $net]"}]
      if {![dict exists $cone_nets $eco_net]} {
        dict set cone_nets $eco_net 1
        set lines [linsert $lines 0 "net $eco_net"]
      }
      lappend lines "pin $best $pin $eco_net"
    }
  }
}
foreach load $loads {
  lassign $load inst pin
  lappend lines "move $inst $pin eco_$output"
}

set handle [open $::env(PATCH_OUT) w]
puts $handle "# Metal-only patch: the detector's held-row guard"
puts $handle "# Generated by eco/make_patch.tcl from the base layout and the changed"
puts $handle "# cone synthesized onto the spare types; applied by eco/apply_patch.tcl."
puts $handle "# held_row_0 = scan\[1\] and not scan\[2\] takes every functional read of scan\[1\]."
foreach line $lines {
  puts $handle $line
}
close $handle
puts "patch: [llength $gates] spares, [llength $loads] loads moved, written to $::env(PATCH_OUT)"
