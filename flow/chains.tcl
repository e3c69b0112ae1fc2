# Scan chain stitching

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Trace a clock pin back through gates and buffers to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Count the clock gates between a clock pin and its port
proc clock_gate_depth {net} {
  set depth 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return $depth
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return $depth
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      incr depth
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return $depth
}

# Collect the scan flops of each clock
set scan_masters [lmap {plain scan} $scan_map {set scan}]
foreach {clock count} $scan_chains {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "chains: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# Order each clock's flops along a serpentine of horizontal bands
set band [expr {round($scan_band * $units)}]
set chain 0
set chain_file [open $build_dir/scan_chains.csv w]
puts $chain_file "chain,clock,scan_in,scan_out,position,instance"
foreach {clock count} $scan_chains {
  set keyed {}
  foreach flop $flops($clock) {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # Cut into chains of equal length
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$total * $part / $count}]
    set last [expr {$total * ($part + 1) / $count - 1}]
    set members [lrange $ordered $first $last]

    # Head the chain with the first of its flops on an ungated clock. The
    # input's hold path has no delay to spare against the capture clock, and
    # every clock gate in front of the head flop adds to that clock's latency
    # (release 1.1 headed chain 1 with a flop behind two gates).
    set head 0
    set best_depth 1000
    for {set k 0} {$k < [llength $members] && $k < $scan_head_search} {incr k} {
      set depth [clock_gate_depth [[[lindex $members $k] findITerm CLK] getNet]]
      if {$depth < $best_depth} {
        set head $k
        set best_depth $depth
      }
      if {$depth == 0} {
        break
      }
    }
    if {$head > 0} {
      set members [linsert [lreplace $members $head $head] 0 [lindex $members $head]]
    }
    puts "chains: chain $chain head [[lindex $members 0] getName], $best_depth clock gates above it"

    # Move a synchronizer's first stage away from the chain's end
    if {[string match *stage_first* [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # Connect scan_in through a buffer, each flop's Q to the next SCD, and the
    # last Q through a buffer to scan_out
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $in_port connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_in_buffer_$chain"]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [[[lindex [$in_port getBPins] 0] getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    set position 0
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
      }
      puts $chain_file "$chain,$clock,scan_in\[$chain\],scan_out\[$chain\],$position,[$inst getName]"
      incr position
    }
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $out_port connect $out_net
    $buffer setLocation [[[lindex [$out_port getBPins] 0] getBBox] xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    puts "chains: chain $chain on $clock holds [llength $members] flops"
    incr chain
  }
}
close $chain_file
