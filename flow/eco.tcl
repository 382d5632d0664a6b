# Repairs on a routed database

# Pins that break a slew or capacitance limit, from the timer's report
proc electrical_violators {} {
  tee -variable report {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The cell that drives the net of a pin, or nothing for a port or a macro
proc driver_of {pin_name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

# Give each cell that drives a violating pin the next stronger master in
# its list, swap by swap, and keep a swap only where hold still holds at
# both corners. A macro output is left as it is, since no cell of the design
# can change its load limit. Return the nets whose wires must be laid anew.
proc repair_drivers {stronger} {
  set nets {}
  set fixed_drivers 0
  foreach pin [electrical_violators] {
    set inst [driver_of $pin]
    if {$inst eq ""} {
      incr fixed_drivers
      continue
    }
    set old_master [$inst getMaster]
    if {![dict exists $stronger [$old_master getName]]} {
      puts "eco: no stronger cell for [$inst getName] ([$old_master getName])"
      continue
    }
    set new_master [[ord::get_db] findMaster [dict get $stronger [$old_master getName]]]
    $inst swapMaster $new_master
    if {[worst_slack -min -corner fast] < 0 || [worst_slack -min -corner slow] < 0} {
      $inst swapMaster $old_master
      puts "eco: [$inst getName] kept as [$old_master getName], hold would fail"
      continue
    }
    puts "eco: [$inst getName] [$old_master getName] -> [$new_master getName] for $pin"
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  puts "eco: $fixed_drivers violating pins are driven by ports or macros, left as they are"
  return [lsort -unique $nets]
}

# Lay the wires of the given nets anew, and those of every cell that
# legalization moves to make room for a larger one.
proc reroute_after_swaps {nets fill_cells} {
  set block [ord::get_db_block]
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  remove_fillers
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      puts "eco: $name moved"
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  connect_supplies
}

# Signal nets named in a router's violation report
proc drc_nets {file} {
  set stream [open $file]
  set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $stream]]]
  close $stream
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Take the wires off the nets and route them again globally, so that the
# next detailed route lays them anew.
proc reroute_nets {nets} {
  global_route -start_incremental
  foreach net $nets {
    puts "reroute: [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
