# SPEF views: the layout's routed wires extracted from its DEF with the kit's
# LEF and extraction rules, as sign-off extracts them, and written once a
# corner with the capacitance scaled as in flow/extract.tcl (the rules are
# nominal only). The cut resistances are the kit LEF's, which this reader
# keeps (Via1 to Via4 20 ohm a cut).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] extract.tcl]

proc fail {message} {
  puts "views_spef: FAIL: $message"
  exit 1
}

set def $::env(VIEWS_DEF)
set views_dir $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)
foreach file [concat $tech_lef $cell_lef $macro_lefs $def $rcx_rules] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $top} {
  fail "$def holds no block $top"
}

# Every cut layer that the routes use must carry a resistance
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    set ohms [$layer getResistance]
    puts [format "views_spef: %s %.2f ohm a cut" [$layer getName] $ohms]
    if {!($ohms > 0)} {
      fail "cut layer [$layer getName] has no resistance"
    }
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
file mkdir $views_dir/work
set nominal $views_dir/work/${top}_nominal.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  fail "$nominal has no '*C_UNIT 1 PF' line to scale"
}
foreach corner {slow fast} {
  set scale [dict get $corner_capacitance $corner]
  set spef $views_dir/${top}_$corner.spef
  set handle [open $spef.part w]
  puts -nonewline $handle [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $handle
  file rename -force $spef.part $spef
  puts "views_spef: wrote $spef, capacitance times $scale"
}
