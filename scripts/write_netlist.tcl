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

# Write it without supply pins
write_verilog $netlist
puts "netlist: wrote $netlist"
