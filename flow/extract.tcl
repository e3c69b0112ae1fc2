# Routed parasitics

# Scale the extracted capacitance at each corner as sign-off does, because
# the kit's extraction rules are nominal only
set corner_capacitance {slow 1.12 fast 0.88}

# Extract the routed wires and read them for each corner, from one SPEF a
# corner. The timer sees no wires until a SPEF is read.
proc read_routed_parasitics {spef_base corners} {
  extract_parasitics -ext_model_file $::rcx_rules
  set nominal ${spef_base}_[lindex $corners 0].spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set written {}
  foreach corner $corners {
    set spef ${spef_base}_$corner.spef
    set scale [dict get $::corner_capacitance $corner]
    set handle [open $spef w]
    puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $handle
    read_spef -corner $corner $spef
    lappend written $spef
  }
  return $written
}
