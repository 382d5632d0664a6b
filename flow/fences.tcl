# Fences and partition edges of the top

# Cells that repair, the tree and stitching add belong to no fence. Each joins
# the fence that it was put in, or else the one fence that all the cells it
# connects to share, if it lies within reach (um) of it, so legalization keeps
# it there. Repeaters of nets that cross between the fences stay free, in
# the channels.
proc add_to_fences {{reach 150}} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set groups {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {[$other getInst] ne $inst && $group ne "NULL"} {
          dict set groups [$group getName] $group
        }
      }
    }
    if {[dict size $groups] != 1} {
      continue
    }
    set group [lindex [dict values $groups] 0]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lassign [$inst getLocation] x y
    set gap_x [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set gap_y [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$gap_x + $gap_y <= $reach * [$block getDbUnitsPerMicron]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "fences: $joined new cells joined the fence of their neighbours"
}

# The partition's abstract carries no antenna values, so a net across its
# edge can break the rule in the GDS while the checks here pass. Put a diode
# beside each input pin of every partition, just outside its edge, and
# beside each gate that a partition drives.
proc place_partition_diodes {master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set row [$diode_master getHeight]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
          set y [expr {[$outline yMin] - 2 * $row}]
        } else {
          set y [expr {[$outline yMax] + $row}]
        }
        add_diode $net $diode_master $x $y
        incr count
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            add_diode $net $diode_master $x $y
            incr count
          }
        }
      }
    }
  }
  puts "antenna: $count diodes beside the partitions' pins and the gates they drive"
}

proc add_diode {net master x y} {
  set block [ord::get_db_block]
  set name "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]_diode"
  set suffix 0
  while {[$block findInst $name$suffix] ne "NULL"} {
    incr suffix
  }
  set diode [odb::dbInst_create $block $master $name$suffix]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

# Hold repair can leave a buffer far from the pins it serves (once 1.45 mm,
# beside the other counter SRAM), so that its driver crosses the band twice.
# Move each hold buffer that stands more than reach (um) from the middle of
# the other pins on its nets to that middle, ahead of legalization.
proc recentre_hold_buffers {{reach 150}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        set box [$other getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    set x [expr {$sum_x / $pins}]
    set y [expr {$sum_y / $pins}]
    lassign [$inst getLocation] at_x at_y
    if {abs($x - $at_x) + abs($y - $at_y) > $reach * $units} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "hold: $moved hold buffers moved to the middle of their nets"
}
