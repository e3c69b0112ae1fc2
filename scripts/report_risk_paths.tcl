# ACS and forwarding path report

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "risk_paths: FAIL: $message"
  exit 1
}

set def_file [setting RISK_DEF build/flow/final.def]
set sdc_file [setting RISK_SDC constraints/func.sdc]
set report_file [setting RISK_REPORT build/checks/risk_paths.rpt]

# Register groups, as instance name patterns (? stands for the hierarchy divider)
set groups [dict create \
  acs [setting RISK_ACS_REGISTERS {*u_viterbi?state_metric* *u_viterbi?survivor*}] \
  forwarding [setting RISK_FORWARD_REGISTERS {*u_regen?*forward* *u_regen?holding_* *u_regen?rgn_w*}]]

# Read the kit views that the flow used, at both corners
if {![file exists $def_file]} {
  stop "no layout at $def_file"
}
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/settings.tcl
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
puts "risk_paths: reading $def_file"
read_def $def_file

# Use extracted parasitics where given, else the placement estimate
set parasitics estimated
foreach corner {slow fast} {
  set spef [setting RISK_SPEF_[string toupper $corner] ""]
  if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics extracted
  }
}
if {$parasitics eq "estimated"} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
  estimate_parasitics -placement
}

# Hold back the exceptions so that the paths can be timed without them first
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set held_exceptions {}
foreach command $exception_commands {
  rename $command held_$command
  proc $command {args} "lappend ::held_exceptions \[list held_$command {*}\$args\]"
}
puts "risk_paths: reading $sdc_file"
read_sdc $sdc_file
foreach command $exception_commands {
  rename $command {}
  rename held_$command $command
}
puts "risk_paths: [llength $held_exceptions] exceptions held back"

# Time a routed layout with its clock tree, as sign-off does
if {$parasitics eq "extracted"} {
  set_propagated_clock [all_clocks]
  puts "risk_paths: propagated clocks"
}

# Find the endpoints of each group
set registers [all_registers -cells]
set endpoints [dict create]
dict for {group patterns} $groups {
  set pins {}
  foreach cell $registers {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match [string map {? {[/.]}} $pattern] $name]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
          if {[sta::is_clock $pin] || [get_property $pin lib_pin_name] in {SCD SCE RESET_B SET_B}} {
            continue
          }
          lappend pins $pin
        }
        break
      }
    }
  }
  if {![llength $pins]} {
    stop "no $group register matches $patterns"
  }
  puts "risk_paths: $group has [llength $pins] register inputs"
  dict set endpoints $group $pins
}

# Take each endpoint's worst slack for every corner and check
proc endpoint_slacks {pins} {
  set slacks {}
  foreach corner {slow fast} {
    foreach check {max min} {
      set ends [find_timing_paths -to $pins -path_delay $check -scenes $corner \
        -group_path_count [expr {[llength $pins] * 2}] -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set pin [get_full_name [[$end vertex] pin]]
        set slack [sta::time_sta_ui [$end slack]]
        set key [list $corner $check $pin]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

set plain [dict create]
dict for {group pins} $endpoints {
  dict set plain $group [endpoint_slacks $pins]
}

# Apply the exceptions and time the same endpoints again
foreach exception $held_exceptions {
  {*}[lreplace $exception 0 0 [string range [lindex $exception 0] 5 end]]
}
set failures 0
set report [open $report_file w]
puts $report "group corner check slack_ns endpoint"
dict for {group pins} $endpoints {
  set constrained [endpoint_slacks $pins]
  set worst [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach corner {slow fast} {
      foreach check {max min} {
        set key [list $corner $check $name]
        if {![dict exists $constrained $key]} {
          # A register input with no timed path at all is a tie or a constant
          if {![dict exists [dict get $plain $group] $key]} {
            continue
          }
          puts "risk_paths: $group $name is untimed at $corner $check under the SDC's exceptions"
          incr failures
          continue
        }
        set slack [dict get $constrained $key]
        if {![dict exists [dict get $plain $group] $key] || [dict get [dict get $plain $group] $key] != $slack} {
          puts "risk_paths: $group $name changes under an exception at $corner $check"
          incr failures
        }
        puts $report [format "%s %s %s %.3f %s" $group $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack $name]
        if {![dict exists $worst $corner,$check] || $slack < [lindex [dict get $worst $corner,$check] 0]} {
          dict set worst $corner,$check [list $slack $name]
        }
      }
    }
  }
  if {![dict size $worst]} {
    stop "no timed path ends at the $group registers"
  }
  foreach corner {slow fast} {
    foreach check {max min} {
      if {![dict exists $worst $corner,$check]} {
        puts "risk_paths: $group has no [expr {$check eq "max" ? "setup" : "hold"}] path at $corner"
        incr failures
        continue
      }
      lassign [dict get $worst $corner,$check] slack name
      puts [format "risk_paths: %-10s %-4s %-5s worst %7.3f ns at %s" $group $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] $slack $name]
    }
  }
}
close $report
puts "risk_paths: parasitics $parasitics, every path in $report_file"

if {$failures} {
  stop "$failures endpoints are under an exception or lost"
}
puts "risk_paths: PASS: no ACS or forwarding path is under an exception"
exit 0
