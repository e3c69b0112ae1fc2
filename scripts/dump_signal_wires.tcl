# Signal wire dump

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "dump_signal_wires: FAIL: $message"
  exit 1
}

# Read the layout
set lefs [setting WIRES_LEFS ""]
set design [setting WIRES_DESIGN ""]
set out_file [setting WIRES_OUT ""]
set list_file [setting WIRES_LIST ""]
if {$design eq "" || $out_file eq ""} {
  stop "WIRES_DESIGN and WIRES_OUT must name the layout (DEF or ODB) and the dump"
}
foreach file [concat $lefs $design $list_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {[string match *.odb $design]} {
  read_db $design
} else {
  if {$lefs eq ""} {
    stop "WIRES_LEFS must name the technology and cell LEFs for a DEF"
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $design"
}
set dbu [$block getDefUnits]

# Read the nets to dump in full
# Names are compared without their escapes, because the database keeps some
# of the netlist's backslashes and drops others
set listed [dict create]
if {$list_file ne ""} {
  set handle [open $list_file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set listed [string map {\\ ""} $line] 1
    }
  }
  close $handle
}
puts "dump_signal_wires: [dict size $listed] nets listed for a full dump"

# Count the cuts of a via, once per via definition
proc via_cuts {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set name [$via getName]
  if {![info exists ::via_info($name)]} {
    set cuts 0
    set cut_layer ""
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        incr cuts
        set cut_layer [$layer getName]
      }
    }
    if {$cuts == 0} {
      stop "via $name has no cut boxes"
    }
    set ::via_info($name) [list $cut_layer $cuts]
  }
  return $::via_info($name)
}

# Write the pins of a net
proc write_pins {out net} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
          lappend layers [$layer getName]
        }
      }
    }
    foreach layer $layers {
      puts $out "pin\t[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]\t$layer\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "port\t[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
      }
    }
  }
}

# Walk every signal and clock net
set out [open $out_file w]
puts $out "dbu\t$dbu"
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set found [dict create]
set net_count 0
set full_count 0
set start [clock seconds]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  incr net_count
  set name [$net getName]
  set full [dict exists $listed [string map {\\ ""} $name]]
  if {$full} {
    dict set found [string map {\\ ""} $name] 1
  }
  puts $out "net\t$name\t$type"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  array unset width
  array unset length
  array unset cuts
  array unset vias
  set lines {}

  # Read each path's shapes
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    if {$full} {
      lappend lines "path\t$x\t$y\t[[$path cget -layer] getName]"
    }
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      set end_x [$point getX]
      set end_y [$point getY]
      if {[$shape isVia]} {
        lassign [via_cuts $shape] layer count
        if {![info exists cuts($layer)] || $count < $cuts($layer)} {
          set cuts($layer) $count
        }
        incr vias($layer)
        if {$full} {
          set end_layer [$path_shape cget -layer]
          set end_layer [expr {$end_layer eq "NULL" ? "-" : [$end_layer getName]}]
          lappend lines "via\t$layer\t$count\t$end_x\t$end_y\t$end_layer"
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        set dx [$shape getDX]
        set dy [$shape getDY]
        set across [expr {min($dx, $dy)}]
        if {![info exists width($layer)] || $across < $width($layer)} {
          set width($layer) $across
        }
        set along [expr {abs($end_x - $x) + abs($end_y - $y)}]
        if {[info exists length($layer)]} {
          incr length($layer) $along
        } else {
          set length($layer) $along
        }
        if {$full} {
          lappend lines "seg\t$layer\t$across\t$x\t$y\t$end_x\t$end_y"
        }
      }
      set x $end_x
      set y $end_y
    }
  }

  # Write the narrowest wire and fewest cuts of each layer
  foreach layer [lsort [array names width]] {
    puts $out "wire\t$layer\t$width($layer)\t$length($layer)"
  }
  foreach layer [lsort [array names cuts]] {
    puts $out "cut\t$layer\t$cuts($layer)\t$vias($layer)"
  }
  if {$full} {
    incr full_count
    foreach line $lines {
      puts $out $line
    }
    write_pins $out $net
  }
  if {$net_count % 20000 == 0} {
    puts "dump_signal_wires: $net_count nets after [expr {[clock seconds] - $start}] s"
  }
}
puts $out "end\t$net_count"
close $out

# Check that every listed net was found
foreach name [dict keys $listed] {
  if {![dict exists $found $name]} {
    stop "listed net $name is not in the layout"
  }
}
puts "dump_signal_wires: wrote $net_count nets ($full_count in full) to $out_file in [expr {[clock seconds] - $start}] s"
