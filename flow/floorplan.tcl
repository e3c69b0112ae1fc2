# Floorplan

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# Make the die and rows
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Make tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find each SRAM by its master and instance name
proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Snap a y position down onto the row grid
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set core_margin_y [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
proc row_y {y} {
  global core_margin_y row_height
  return [expr {$core_margin_y + floor(($y - $core_margin_y) / $row_height + 1e-6) * $row_height}]
}

# Find the seven SRAMs
set names {slot_ch0_even slot_ch0_odd metric_ch0 candidates slot_ch1_even slot_ch1_odd metric_ch1}
foreach name $names {
  set macro($name) [find_macro $block *u_$name*]
}
proc height {inst} {
  global units
  return [expr {[[$inst getMaster] getHeight] / double($units)}]
}
set macro_width [expr {[[$macro(slot_ch0_even) getMaster] getWidth] / double($units)}]

# Stack the macros in two columns against the north edge. The kit's LEF has
# every signal pin on the south edge at R0, so each pair is R0 over MX and
# the two pin rows face each other across the channel.
set west_x [expr {$core_margin_x + $column_inset}]
set east_x [expr {floor(($core_right - $column_inset - $macro_width) / $track_pitch_x) * $track_pitch_x}]
set slot_even_y [row_y [expr {$core_top - [height $macro(slot_ch0_even)]}]]
set slot_odd_y [row_y [expr {$slot_even_y - $slot_channel - [height $macro(slot_ch0_odd)]}]]
set metric_y [row_y [expr {$slot_odd_y - $macro_gap - [height $macro(metric_ch0)]}]]
set candidates_y [row_y [expr {$metric_y - $metric_channel - [height $macro(candidates)]}]]

set placements [list \
  slot_ch0_even $west_x $slot_even_y R0 \
  slot_ch0_odd $west_x $slot_odd_y MX \
  metric_ch0 $west_x $metric_y R0 \
  candidates $west_x $candidates_y MX \
  slot_ch1_even $east_x $slot_even_y R0 \
  slot_ch1_odd $east_x $slot_odd_y MX \
  metric_ch1 $east_x $metric_y R0]
foreach {name x y orientation} $placements {
  set inst $macro($name)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-45s %8.2f %8.2f %s" [$inst getName] $x $y $orientation]
}
set spine [expr {$east_x - $west_x - $macro_width}]
puts [format "floorplan: spine %.2f um between the columns" $spine]

# Keep rows out of the macro keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5

# Place the pins on the south edge in the committed order
set pin_file [file join [file dirname [info script]] pin_order.txt]
set handle [open $pin_file]
set groups {}
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "group"} {
    lappend groups [lrange $line 1 3]
    set pins([lindex $line 1]) {}
  } else {
    lappend pins([lindex [lindex $groups end] 0]) $line
  }
}
close $handle

set placed 0
foreach group $groups {
  lassign $group name start end
  set count [llength $pins($name)]
  set index 0
  foreach pin $pins($name) {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "floorplan: pin $pin of $pin_file is not a port"
    }
    set x [expr {$die_width * ($start + ($end - $start) * ($index + 0.5) / $count)}]
    set x [expr {round($x / $track_pitch_x) * $track_pitch_x}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2.0}]] -pin_size $pin_size
    incr index
    incr placed
  }
}
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: $placed pins placed of $ports ports"
}
puts "floorplan: $placed pins on the south edge"

write_db $build_dir/2_1_floorplan.odb
