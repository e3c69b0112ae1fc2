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

# Input hold margin for the repairs
# The constraints count each input's budget from a register whose clock
# arrives near the mean arrival, and the layout tool's timer and sign-off's
# pick different registers. On release 1.2's first layout the layout tool's
# axil_clk reference arrived 11 ps later at the fast corner than sign-off's,
# so the repairs saw every axil_clk input's hold 11 ps better than sign-off
# did, and left four of them at +0.042 ns in sign-off. Once the tree is
# built, the stages that repair hold count every input's minimum delay
# input_hold_margin below the budget's, on the same reference.
proc tighten_input_hold {} {
  set groups {}
  foreach {reference names} {
    core_reference {sample_inputs core_scan_inputs}
    register_reference {register_inputs}
  } {
    set ports {}
    foreach name $names {
      if {[info exists ::$name]} {
        set ports [concat $ports [set ::$name]]
      }
    }
    lappend groups [set ::$reference] $ports
  }
  lset groups 1 [concat [lindex $groups 1] [get_ports m_axis_tready]]
  if {[llength [get_ports -quiet {scan_in[0]}]] > 0 && [info exists ::core_scan_inputs]} {
    lset groups 3 [concat [lindex $groups 3] [get_ports {scan_in[0]}]]
  }
  foreach {reference ports} $groups {
    if {[lsearch $reference -reference_pin] < 0} {
      error "tighten_input_hold: the reference '$reference' has no register pin; build the tree first"
    }
    set_input_delay {*}$reference -min [expr {-$::input_hold_margin}] -add_delay $ports
  }

  # Give the scan inputs a margin of their own where a grade sets one
  if {[info exists ::scan_input_hold_margin] && [info exists ::core_scan_inputs]} {
    set_input_delay {*}$::core_reference -min [expr {-$::scan_input_hold_margin}] -add_delay $::core_scan_inputs
    set_input_delay {*}$::register_reference -min [expr {-$::scan_input_hold_margin}] -add_delay [get_ports {scan_in[0]}]
  }
}
