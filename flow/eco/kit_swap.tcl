# Kit update on a routed database

# The banned masters, one name a line in the file that the kit update writes
proc read_banned_cells {file} {
  if {![file exists $file]} {
    fail "no list of banned cells at $file"
  }
  set stream [open $file]
  set names [split [string trim [read $stream]] \n]
  close $stream
  if {![llength $names]} {
    fail "the list of banned cells $file is empty"
  }
  return $names
}

# Take every signal and clock wire off, so that the routing stages lay them
# anew. The supply grid stays.
proc remove_signal_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
    $net clearGuides
  }
  puts "kit update: wires of $count nets removed"
}

# Drop the markers of the frozen flow's checks, which a later route would
# report again as its own.
proc clear_markers {} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    odb::dbMarkerCategory_destroy $category
  }
}

# Diodes go too: the routing stage puts those at the partitions' pins back,
# and antenna repair adds what the new wires need.
proc remove_diodes {diode} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $diode} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "kit update: $count diodes removed"
}

# Copy the signal connections of one instance onto another, pin by pin under
# a map of pin names.
proc move_connections {from to pin_map} {
  foreach {old_pin new_pin} $pin_map {
    set net [[$from findITerm $old_pin] getNet]
    if {$net ne "NULL"} {
      [$to findITerm $new_pin] connect $net
    }
  }
}

# Rebuild every scan flop as a plain flop of the allowed size behind a
# multiplexer that selects the scan input while the scan enable is high. The
# flop keeps the name, place and orientation of the scan flop, so the clock
# tree and the chains' order are unchanged. A plain flop of a banned size is
# only resized.
proc replace_banned_flops {banned flop_master mux_master} {
  set block [ord::get_db_block]
  set flop [[ord::get_db] findMaster $flop_master]
  set mux [[ord::get_db] findMaster $mux_master]
  set scan_flops 0
  set resized 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned || [string match *dlygate* $master_name]} {
      continue
    }
    if {[regexp {^sg13g2_dfrbpq_} $master_name]} {
      $inst swapMaster $flop
      incr resized
      continue
    }
    if {![regexp {^sg13g2_sdfrbpq_} $master_name]} {
      fail "no replacement for [$inst getName] ($master_name)"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set new_flop [odb::dbInst_create $block $flop ${name}_kit]
    set new_mux [odb::dbInst_create $block $mux ${name}_scan_mux]
    move_connections $inst $new_flop {CLK CLK RESET_B RESET_B Q Q}
    move_connections $inst $new_mux {D A0 SCD A1 SCE S}
    set data [odb::dbNet_create $block ${name}_scan_d]
    [$new_mux findITerm X] connect $data
    [$new_flop findITerm D] connect $data

    foreach cell [list $new_flop $new_mux] {
      $cell setOrient $orientation
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $cell
      }
    }
    odb::dbInst_destroy $inst
    $new_flop rename $name
    incr scan_flops
  }
  puts "kit update: $scan_flops scan flops rebuilt as $flop_master and $mux_master, $resized flops resized"
}

# Take out every delay cell and join its loads to its input net. Hold repair
# then mends hold with buffers. A delay cell on a port's net becomes a buffer
# instead, so that the port keeps its net and its buffer.
proc remove_delay_cells {banned buffer_master} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $buffer_master]
  set removed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned || ![string match *dlygate* $master_name]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]
        || [llength [$input getBTerms]]} {
      $inst swapMaster $buffer
      incr swapped
      continue
    }
    foreach load [$output getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "kit update: $removed delay cells removed, $swapped swapped for $buffer_master"
}

# Fail if any banned master is still placed
proc check_no_banned_cells {banned} {
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      puts "kit update: banned cell left: [$inst getName] ([[$inst getMaster] getName])"
      incr left
    }
  }
  if {$left > 0} {
    fail "$left banned cells are left"
  }
}

# Hold the clock tree's cells and the macros where they are, so that only
# logic makes room for the new cells.
proc lock_clock_and_macros {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$inst getName] in $::free_clock_cells} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set clocked 1
      }
    }
    if {$clocked} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "kit update: [llength $held] clock cells held in place"
  return $held
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Count the cells that moved from their frozen place
proc count_moved_cells {locations} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}
