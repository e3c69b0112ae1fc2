# Internal power of one flop under set pin activities

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the typical corner and the layout
set libs [setting TRACE_LIBS ""]
set db_file [setting TRACE_DB ""]
set spef_file [setting TRACE_SPEF ""]
set flop [setting TRACE_FLOP {u_slot_buffer.write_index\[9\]$_DFFE_PP_}]
if {$libs eq "" || $db_file eq ""} {
  puts "trace: FAIL: TRACE_LIBS and TRACE_DB must name the Liberty files and the database"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
if {[string match *.def $db_file]} {
  read_lef [setting TRACE_LEF ""]
  read_def $db_file
} else {
  read_db $db_file
}
if {$spef_file ne ""} {
  read_spef $spef_file
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
if {[llength [get_cells -quiet $flop]] != 1} {
  puts "trace: FAIL: no instance $flop"
  exit 1
}

# Set the flop's pins and report its internal power
proc trace {label activities} {
  foreach {pin rate duty} $activities {
    set_power_activity -pins [get_pins $::flop/$pin] -density [expr {$rate * 1e-9}] -duty $duty
  }
  set power [sta::instance_power [get_cells $::flop] [sta::cmd_scene]]
  puts [format "trace: %-42s internal %.4f uW" $label [expr {[lindex $power 0] * 1e6}]]
}

# Rates in transitions a second, then the share of time high
trace "workload activity" {CLK 2.35018e+08 0.5 D 1147.02 0.00249886 Q 1147.02 0.00249886 RESET_B 0 1 SCD 3.95187e+06 0.56682 SCE 0 0}
trace "clock, D and Q held low" {CLK 2.35018e+08 0.5 D 0 0 Q 0 0 RESET_B 0 1 SCD 0 0 SCE 0 0}
trace "clock, D and Q each high half the time" {CLK 2.35018e+08 0.5 D 0 0.5 Q 0 0.5 RESET_B 0 1 SCD 0 0 SCE 0 0}
trace "clock, D held high and Q held low" {CLK 2.35018e+08 0.5 D 0 1 Q 0 0 RESET_B 0 1 SCD 0 0 SCE 0 0}
trace "D at 100 M/s, clock held low" {CLK 0 0 D 1e8 0.5 Q 0 0 RESET_B 0 1 SCD 0 0 SCE 0 0}
trace "D at 100 M/s, clock held high" {CLK 0 1 D 1e8 0.5 Q 0 0 RESET_B 0 1 SCD 0 0 SCE 0 0}
puts "trace: done"
