# Netlist of a placed or routed DEF

set def_file $::env(NETLIST_DEF)
set netlist $::env(NETLIST_OUT)

# Read the kit views that the flow used, and the layout
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
puts "netlist: reading $def_file"
read_def $def_file

# Apply a metal-only patch first, where one is given, as the ECO does on the
# routed layout
if {[info exists ::env(NETLIST_PATCH)] && $::env(NETLIST_PATCH) ne ""} {
  source eco/apply_patch.tcl
  apply_patch $::env(NETLIST_PATCH) $max_fanout
}

# Write it without supply pins
write_verilog $netlist
puts "netlist: wrote $netlist"
