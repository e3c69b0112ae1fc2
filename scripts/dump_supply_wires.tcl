# Supply wire dump

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "dump_supply_wires: FAIL: $message"
  exit 1
}

set def_file [setting SUPPLY_DEF ""]
set odb_file [setting SUPPLY_ODB ""]
set lef_files [setting SUPPLY_LEFS ""]
set out_file [setting SUPPLY_DUMP ""]
set nets [setting SUPPLY_NETS {VDD VSS}]

if {$out_file eq ""} {
  stop "SUPPLY_DUMP must name the output file"
}

# Read the layout
if {$odb_file ne ""} {
  if {![file readable $odb_file]} {
    stop "cannot read the database $odb_file"
  }
  read_db $odb_file
} elseif {$def_file ne ""} {
  if {![file readable $def_file]} {
    stop "cannot read the layout $def_file"
  }
  if {$lef_files eq ""} {
    stop "SUPPLY_LEFS must name the technology, cell and macro LEFs"
  }
  foreach lef $lef_files {
    if {![file readable $lef]} {
      stop "cannot read the LEF $lef"
    }
    read_lef $lef
  }
  read_def $def_file
} else {
  stop "SUPPLY_DEF or SUPPLY_ODB must name the layout"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
  return [format %.4f [expr {$value / $::dbu}]]
}

proc row {kind net layer below above x0 y0 x1 y1 cuts name} {
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  puts $::out [join [list $kind $net $layer $below $above [um $x0] [um $y0] [um $x1] [um $y1] [um $width] $cuts $name] "\t"]
}

if {[catch {open $out_file w} out]} {
  stop "cannot write $out_file: $out"
}
puts $out [join {kind net layer below above xmin ymin xmax ymax width cuts name} "\t"]

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name in the layout"
  }
  set counts [dict create wire 0 via 0 enclosure 0 pin 0]

  # Write the special wires and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        row wire $net_name [[$box getTechLayer] getName] - - \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] - [$box getWireShapeType]
        dict incr counts wire
        continue
      }

      # Take the cuts from the via's definition, because the box is its outline
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$via eq "NULL"} {
        stop "a via of $net_name at [um [$box xMin]] [um [$box yMin]] has no definition"
      }
      lassign [$box getViaXY] x y
      set below [[$via getBottomLayer] getName]
      set above [[$via getTopLayer] getName]
      set cut_layer ""
      set cuts 0
      set cut_box {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set x0 [expr {$x + [$shape xMin]}]
        set y0 [expr {$y + [$shape yMin]}]
        set x1 [expr {$x + [$shape xMax]}]
        set y1 [expr {$y + [$shape yMax]}]
        if {[$layer getType] ne "CUT"} {
          row enclosure $net_name [$layer getName] $below $above $x0 $y0 $x1 $y1 - [$via getName]
          dict incr counts enclosure
          continue
        }
        set cut_layer [$layer getName]
        incr cuts
        if {$cut_box eq {}} {
          set cut_box [list $x0 $y0 $x1 $y1]
        } else {
          lassign $cut_box a b c d
          set cut_box [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
      }
      if {$cuts == 0} {
        stop "via [$via getName] of $net_name at [um $x] [um $y] has no cut"
      }
      row via $net_name $cut_layer $below $above {*}$cut_box $cuts [$via getName]
      dict incr counts via
    }
  }

  # Write the supply pins of cells and macros, which the solver merges with the wires
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      row pin $net_name [$layer getName] - - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] - $name
      dict incr counts pin
    }
  }

  # Write the block pins
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        row pin $net_name [$layer getName] - - [$box xMin] [$box yMin] [$box xMax] [$box yMax] - [$bterm getName]
        dict incr counts pin
      }
    }
  }

  puts "dump_supply_wires: $net_name [dict get $counts wire] wires, [dict get $counts via] vias,\
    [dict get $counts enclosure] via enclosures, [dict get $counts pin] pin shapes"
  if {[dict get $counts wire] == 0} {
    stop "net $net_name has no special wires"
  }
}

close $out
puts "dump_supply_wires: wrote $out_file"
