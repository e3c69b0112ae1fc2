# Synthesis of golconda_abd

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP golconda_abd]
set out_dir [setting SYNTH_OUT build/synth]
set netlist [setting SYNTH_NETLIST $out_dir/$top.v]
file mkdir $out_dir

# Read libraries
set_thread_count [setting SYNTH_THREADS 8]
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# Read the design
set rtl_files [setting SYNTH_RTL]
read_rtl -top $top {*}$rtl_files

# Keep each register in its own polarity for the equivalence proof
set_design_rules -same_polarity

# Keep every register that the RTL names, so that the RTL checks find them
set_register_policy keep
set_keep_registers

# Keep the units apart when counting cells per unit
if {[setting SYNTH_KEEP_UNITS 0]} {
  set_keep_hierarchy -all -ports -min_size 40
}

# Keep modules whose cells the layout places as one group, so that every
# gate of the flat netlist carries the module's path in its name
set keep_modules [setting SYNTH_KEEP_MODULES]
if {$keep_modules ne "" && ![setting SYNTH_KEEP_UNITS 0]} {
  set_keep_hierarchy $keep_modules
}

# Tie constants and infer clock gates
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set clock_gate [setting SYNTH_CLOCK_GATE]
if {$clock_gate ne ""} {
  set_clock_gating -cells $clock_gate -min_bits [setting SYNTH_CLOCK_GATE_BITS 8]
}

# Constraints
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir [setting SYNTH_SDC_DIR [file dirname $sdc]] $sdc
}

# Build, keeping the inner stages and hints that guide the equivalence proof
puts "synth: building $top"
set hints_dir $out_dir/hints
file delete -force $hints_dir
synthesize -effort [setting SYNTH_EFFORT medium] -stages $hints_dir
write_hints $hints_dir
puts "synth: wrote hints to $hints_dir"

# Reports
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
report_results > $out_dir/results.rpt

write_netlist -flat -paths $netlist
puts "synth: wrote $netlist"
