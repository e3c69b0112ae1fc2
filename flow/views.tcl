# Hand-off views

# Load one corner alone. With both corners in one session, the fast timing
# view would take the slow corner's clock-to-output and hide hold misses at
# the top. The thread count comes from the command line (THREADS).
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)
set items $::env(VIEWS_WRITE)
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty -corner $corner $lib
}
read_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]

# Keep scratch files beside the views, never in the flow's own folder, which
# another run may be writing at the same time
set work_dir $views_dir/work
file mkdir $work_dir

# Read the corner's SPEF view, which flow/views_spef.tcl extracts from the
# layout as sign-off does. The router's own extraction took a tenth of the
# kit's cut resistance and timed endpoints up to 0.1 ns more optimistically
# than sign-off, so no session here extracts.
set mode $::env(VIEWS_MODE)
set spef $views_dir/${top}_$corner.spef
read_spef -corner $corner $spef

# Read the mode's constraints against the built clock tree
# The timing model counts an input's driving cell into every arc that starts
# there, so its constraints go without set_driving_cell.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  if {"lib" in $items} {
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set stripped $work_dir/${corner}_[file tail $sdc]
    set handle [open $stripped w]
    puts -nonewline $handle [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\y}] \n]
    close $handle
    set sdc $stripped
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The constraints' loads and port budgets were set on the wires read above,
# and the timer keeps the nets reduced for their queries until the SPEF is
# read again
read_spef -corner $corner $spef
puts [format "views: %s %s setup_wns_ns %.3f hold_wns_ns %.3f" $mode $corner [worst_slack -max] [worst_slack -min]]

# Report the insertion delay that the chip's clock tree must allow for
report_clock_latency -digits 3
foreach clock [lmap item [all_clocks] {get_name $item}] {
  puts [format "views: %s %s %s mean_register_arrival_ns %.3f" $mode $corner $clock [mean_clock_arrival $clock]]
}

# Write the timing model
if {"lib" in $items} {
  write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: wrote $views_dir/${top}_$corner.lib"
}

# Write the mode's constraints, resolved against this layout
if {"sdc" in $items} {
  write_sdc -digits 4 $views_dir/${top}_$mode.sdc
  puts "views: wrote $views_dir/${top}_$mode.sdc"
}

# Write the abstract
if {"lef" in $items} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  puts "views: wrote $views_dir/$top.lef"
}

# Write the placed pins, west to east
if {"pins" in $items} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] $x $y [[$box getTechLayer] getName]]
      }
    }
  }
  set handle [open $views_dir/$top.pins w]
  puts $handle "# pin direction x_um y_um layer"
  foreach pin [lsort -real -index 2 $pins] {
    lassign $pin name direction x y layer
    puts $handle [format "%s %s %.3f %.3f %s" $name $direction $x $y $layer]
  }
  close $handle
  puts "views: wrote $views_dir/$top.pins with [llength $pins] pins"
}

# Write the spare list: each spare cell, its type, place (lower left corner,
# um) and orientation, and whether a patch has taken it over, which is when
# one of its inputs is off the tie cells
if {"spares" in $items} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $views_dir/${top}_spares.csv w]
  puts $handle "instance,cell,x_um,y_um,orientation,state"
  set count 0
  set used 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
      continue
    }
    set state free
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
        set state used
      }
    }
    lassign [$inst getLocation] x y
    puts $handle [format "%s,%s,%.2f,%.2f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient] $state]
    incr count
    if {$state eq "used"} {
      incr used
    }
  }
  close $handle
  puts "views: wrote $views_dir/${top}_spares.csv with $count spares, $used used"
}
