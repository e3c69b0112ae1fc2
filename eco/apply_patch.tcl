# Apply a metal-only patch (written by eco/make_patch.tcl)
#
# Only connections change: spares leave their ties for the patch's nets, and
# loads move to them. No cell is added, removed, resized or moved. Returns a
# dictionary of the nets whose pins changed, by name.

proc eco_patch_fail {message} {
  puts "eco_patch: FAIL, $message"
  exit 1
}

# The nets that carry the signal of a driver pin: its own and those behind
# buffers and delay cells
proc eco_signal_nets {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc eco_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    eco_patch_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_patch_fail "$inst_name has no pin $pin"
  }
  return $iterm
}

# Spares and their tie nets are kept from repair; a patch lifts that for the
# pins it moves, and keeps the tie nets kept afterwards
proc eco_reconnect {iterm net touched_name} {
  upvar $touched_name touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

proc apply_patch {path max_fanout} {
  set block [ord::get_db_block]
  set touched [dict create]
  set spares {}
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  # Loads leave their nets before the spares' inputs choose among the nets of
  # a signal, so that the choice sees the final load counts
  # Names keep their escapes, so lines are split at spaces, never read as
  # Tcl lists
  set ordered {}
  foreach kind {net use move pin source} {
    foreach line $lines {
      set fields [regexp -all -inline {\S+} $line]
      if {[lindex $fields 0] eq $kind} {
        lappend ordered $fields
      }
    }
  }
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] > 0 && ![string match #* [lindex $fields 0]]
        && ([lindex $fields 0] ni {net use move pin source}
            || [llength $fields] != [dict get {net 2 use 3 move 4 pin 4 source 4} [lindex $fields 0]])} {
      eco_patch_fail "unreadable line '$line'"
    }
  }
  foreach line $ordered {
    switch -- [lindex $line 0] {
      net {
        if {[$block findNet [lindex $line 1]] ne "NULL"} {
          eco_patch_fail "net [lindex $line 1] exists already"
        }
        odb::dbNet_create $block [lindex $line 1]
      }
      use {
        lassign $line kind name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match spare_* $name]} {
          eco_patch_fail "no spare $name"
        }
        if {[[$inst getMaster] getName] ne $master} {
          eco_patch_fail "$name is a [[$inst getMaster] getName], not a $master"
        }
        $inst setDoNotTouch 0
        lappend spares $name
      }
      pin - move {
        lassign $line kind inst_name pin net_name
        if {$kind eq "pin" && $inst_name ni $spares} {
          eco_patch_fail "$inst_name is not a spare that the patch uses"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          eco_patch_fail "no net $net_name"
        }
        eco_reconnect [eco_iterm $block $inst_name $pin] $net touched
        puts "eco_patch: $inst_name/$pin on $net_name"
      }
      source {
        lassign $line kind inst_name pin driver
        if {$inst_name ni $spares} {
          eco_patch_fail "$inst_name is not a spare that the patch uses"
        }
        set slash [string last / $driver]
        set driver_iterm [eco_iterm $block [string range $driver 0 [expr {$slash - 1}]] [string range $driver [expr {$slash + 1}] end]]
        if {[$driver_iterm getNet] eq "NULL"} {
          eco_patch_fail "$driver drives no net"
        }
        # The net of the signal nearest its driver, in buffer stages, that can
        # take one more load: every stage adds its delay to the cone
        set iterm [eco_iterm $block $inst_name $pin]
        set best NULL
        foreach net [eco_signal_nets [$driver_iterm getNet]] {
          if {[llength [$net getITerms]] - 1 < $max_fanout} {
            set best $net
            break
          }
        }
        if {$best eq "NULL"} {
          eco_patch_fail "every net of $driver already drives $max_fanout loads"
        }
        eco_reconnect $iterm $best touched
        puts "eco_patch: $inst_name/$pin on [$best getName], the signal of $driver"
      }
    }
  }
  if {[llength $spares] == 0} {
    eco_patch_fail "the patch uses no spare"
  }
  puts "eco_patch: [llength $spares] spares taken over, [dict size $touched] nets touched"
  return $touched
}
