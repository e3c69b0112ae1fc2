# Design loading

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read libraries
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_TOP)
}

# Read constraints
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# Set wire parasitics
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

set_dont_use $dont_use

# Case analysis on the test controls hides the slew of their trees from the
# limit checks and repairs, while sign-off checks it in every mode. Lift it
# around those checks and repairs, and set it again for timing. The stages
# that call these run in the functional mode, which holds the controls low.
set test_control_ports {test_mode scan_en scan_in[*]}

proc lift_test_controls {} {
  unset_case_analysis [get_ports $::test_control_ports]
}

proc hold_test_controls {} {
  set_case_analysis 0 [get_ports $::test_control_ports]
}
