# Spare cells
#
# Sourced by the placement stage after global placement. Groups of spare gates
# stand on a regular grid over the standard-cell area, and extra groups stand
# among the cells of the units that a fix is most likely to touch. Every input
# of a spare is tied low through tie cells of its own group, so that a metal
# change can take it over; every output is left open. Spares and their ties
# are kept from repair and sizing. The spare flop and clock gate are left
# free, because the clock tree builder stops on a flop that is kept; neither
# is a sink, since their clock pins are tied.
#
# Reads from settings.tcl: spare_group, spare_unit_cells, spare_pitch,
# spare_units, spare_tie, spare_tie_fanout, spare_near_logic, macro_halo,
# viterbi region.

set spare_block [ord::get_db_block]
set spare_units_per_um [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]
set spare_db [ord::get_db]

proc spare_um {value} {
  return [expr {round($value * $::spare_units_per_um)}]
}

# Macro keep-outs: no group stands on an SRAM or its halo
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [spare_um $macro_halo]
    lappend spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_in_keepout {x y} {
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The fence that holds the point, if any
proc spare_region_at {x y} {
  foreach region [$::spare_block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Create one group at (x, y) in database units: the cells side by side on two
# rows, left to right, and the tie cells after them. The legalizer then moves
# them to free sites nearby.
set spare_count 0
set spare_area 0.0
set spare_group_count 0
set spare_records {}

proc spare_group {name x y cells} {
  set region [spare_region_at $x $y]
  set row_height [spare_um 3.78]
  set offsets {0 0}
  set inputs {}
  set members {}
  set index 0
  foreach {master_name count} $cells {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set short [string map {sg13g2_ ""} $master_name]
      set inst [odb::dbInst_create $::spare_block $master "${name}_${short}_$k"]
      lappend members $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst getITerm $mterm]
        }
      }
      incr index
    }
  }
  # Tie cells, each driving at most spare_tie_fanout inputs
  set tie_master [$::spare_db findMaster [lindex $::spare_tie 0]]
  set tie_pin [lindex $::spare_tie 1]
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $::spare_block $tie_master "${name}_tie_$ties"]
    set net [odb::dbNet_create $::spare_block "${name}_tie_${ties}_lo"]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend members $tie
    incr ties
  }
  # Lay the members out on two rows around the point
  set width_total 0
  foreach inst $members {
    incr width_total [[$inst getMaster] getWidth]
  }
  set cursor [expr {$x - $width_total / 4}]
  set start $cursor
  set row_y $y
  foreach inst $members {
    set master [$inst getMaster]
    if {$cursor - $start > $width_total / 2} {
      set cursor $start
      set row_y [expr {$y + $row_height}]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [$master getWidth]
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    if {![string match *sdf* [$master getName]] && ![string match *lgcp* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    set ::spare_area [expr {$::spare_area + [$master getWidth] * double([$master getHeight]) / $::spare_units_per_um / $::spare_units_per_um}]
    incr ::spare_count
  }
  incr ::spare_group_count
  return [llength $members]
}

# Grid groups: the core split into equal steps no longer than the pitch, a
# group at the centre of each step unless it falls on a macro
set core_dx [expr {[$spare_core dx] / double($spare_units_per_um)}]
set core_dy [expr {[$spare_core dy] / double($spare_units_per_um)}]
set columns [expr {int(ceil($core_dx / $spare_pitch))}]
set rows [expr {int(ceil($core_dy / $spare_pitch))}]
set step_x [expr {$core_dx / $columns}]
set step_y [expr {$core_dy / $rows}]

# With spare_near_logic, a group stands instead at the placed cell nearest
# the step's centre, since a group on filler alone can only reach logic by
# long wires, and a step without logic gets no group
set logic_cells [dict create]
if {$spare_near_logic} {
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] cell_x cell_y
    set column [expr {int(($cell_x - [$spare_core xMin]) / double([spare_um $step_x]))}]
    set row [expr {int(($cell_y - [$spare_core yMin]) / double([spare_um $step_y]))}]
    dict lappend logic_cells $row,$column [list $cell_x $cell_y]
  }
}

set skipped 0
set empty 0
set moved_um 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$spare_core xMin] + [spare_um [expr {($column + 0.5) * $step_x}]]}]
    set y [expr {[$spare_core yMin] + [spare_um [expr {($row + 0.5) * $step_y}]]}]
    if {$spare_near_logic} {
      if {![dict exists $logic_cells $row,$column]} {
        incr empty
        continue
      }
      set nearest ""
      foreach point [dict get $logic_cells $row,$column] {
        lassign $point cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $cell_x $cell_y]
        }
      }
      lassign $nearest distance x y
      set moved_um [expr {$moved_um + $distance / $spare_units_per_um}]
    } elseif {[spare_in_keepout $x $y]} {
      incr skipped
      continue
    }
    spare_group [format "spare_r%02d_c%02d" $row $column] $x $y $spare_group
  }
}
set grid_groups $spare_group_count
puts [format "spares: grid of %d x %d steps of %.1f x %.1f um, %d groups, %d on macros left out" \
  $columns $rows $step_x $step_y $grid_groups $skipped]
if {$spare_near_logic} {
  puts [format "spares: groups at the nearest cell, %.0f um moved in all, %d steps without cells left out" \
    $moved_um $empty]
}

# Unit groups: a unit's registers sorted by x and cut into equal parts, a group
# at the centre of each part
foreach {pattern label count} $spare_units {
  set points {}
  foreach inst [$spare_block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getType] eq "CORE"
        && [string match *df* [[$inst getMaster] getName]]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $count} {
    error "spares: unit $label has [llength $points] registers, too few for $count groups"
  }
  set points [lsort -integer -index 0 $points]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {[llength $points] * $part / $count}]
    set last [expr {[llength $points] * ($part + 1) / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $points $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set n [expr {$last - $first + 1}]
    spare_group "spare_${label}_$part" [expr {$sum_x / $n}] [expr {$sum_y / $n}] \
      [concat $spare_group $spare_unit_cells]
  }
}
puts [format "spares: %d unit groups, %d groups in all, %d cells, %.0f um2" \
  [expr {$spare_group_count - $grid_groups}] $spare_group_count $spare_count $spare_area]
