# Spare cells

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Logic cells: standard cells other than fill, taps, decaps, diodes and the
# clock tree's buffers and gates
proc count_logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [drives_clock $inst]} {
      continue
    }
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

# Rectangles of logic: runs of rows whose pieces have the same ends
proc logic_rectangles {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set open [dict create]
  set rectangles {}
  foreach bottom [lsort -integer [dict keys $rows]] {
    set next [dict create]
    foreach span [dict get $rows $bottom] {
      lassign $span x_min x_max top
      set key "$x_min $x_max"
      if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $bottom} {
        dict set next $key [list [lindex [dict get $open $key] 0] $top]
      } else {
        dict set next $key [list $bottom $top]
      }
    }
    dict for {key range} $open {
      if {![dict exists $next $key] || [lindex [dict get $next $key] 0] != [lindex $range 0]} {
        lappend rectangles [concat $key $range]
      }
    }
    set open $next
  }
  dict for {key range} $open {
    lappend rectangles [concat $key $range]
  }
  return $rectangles
}

# Sites of the groups, spread evenly over the logic. Each rectangle of rows
# gets groups in proportion to its area, laid on a grid of about square
# cells, so that a narrow column gets its share as a wide band does.
proc spare_sites {count width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row_height [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set half [expr {round($width * $dbu / 2)}]
  set rectangles {}
  set total 0.0
  foreach rectangle [logic_rectangles] {
    lassign $rectangle x_min x_max y_min y_max
    if {$x_max - $x_min < 2 * $half} {
      continue
    }
    set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
    lappend rectangles [list $area {*}$rectangle]
    set total [expr {$total + $area}]
  }

  # shares by the largest remainder
  set shares {}
  set given 0
  foreach rectangle $rectangles {
    set exact [expr {$count * [lindex $rectangle 0] / $total}]
    lappend shares [list [expr {int($exact)}] [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
  }
  set order [lsort -real -decreasing -index 1 [lmap share $shares {list [incr position] [lindex $share 1]}]]
  foreach entry [lrange $order 0 [expr {$count - $given - 1}]] {
    set index [expr {[lindex $entry 0] - 1}]
    lset shares $index 0 [expr {[lindex $shares $index 0] + 1}]
  }

  set sites {}
  foreach rectangle $rectangles share $shares {
    set number [lindex $share 0]
    if {$number == 0} {
      continue
    }
    lassign $rectangle area x_min x_max y_min y_max
    set rectangle_width [expr {double($x_max - $x_min)}]
    set rectangle_height [expr {double($y_max - $y_min)}]
    set columns [expr {max(1, min($number, round(sqrt($number * $rectangle_width / $rectangle_height))))}]
    set lines [expr {int(ceil(double($number) / $columns))}]
    for {set index 0} {$index < $number} {incr index} {
      set line [expr {$index / $columns}]
      set in_line [expr {min($columns, $number - $line * $columns)}]
      set x [expr {round($x_min + ($index % $columns + 0.5) * $rectangle_width / $in_line)}]
      set x [expr {min(max($x, $x_min + $half), $x_max - $half)}]
      set y [expr {$y_min + ($line + 0.5) * $rectangle_height / $lines}]
      set y [expr {$y_min + int(($y - $y_min) / $row_height) * $row_height}]
      lappend sites [list $x $y]
    }
  }
  puts "spares: $count sites in [llength $rectangles] rectangles of rows"
  return $sites
}

# The band of the core that a point lies in, named by the macros around it
proc spare_area {x y} {
  set block [ord::get_db_block]
  set below ""
  set above ""
  set below_y -1
  set above_y 1e18
  set west 1e18
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    if {[$box yMax] <= $y && [$box yMax] > $below_y} {
      set below_y [$box yMax]
      set below [$inst getName]
    }
    if {[$box yMin] > $y && [$box yMin] < $above_y} {
      set above_y [$box yMin]
      set above [$inst getName]
    }
  }
  if {$x < $west} {
    return "west column"
  }
  if {$below eq ""} {
    return "south of $above"
  }
  if {$above eq ""} {
    return "north of $below"
  }
  return "between $below and $above"
}

# Add the groups. Every input of a spare is tied low by a tie cell of its
# own, its outputs stay open, and no spare joins a scan chain. A spare flop
# takes its clock from the nearest leaf of the tree instead, so that a
# metal-only fix that uses it needs no clock wire of its own, and no
# register is left unclocked. Its reset is tied low, so it holds 0.
proc add_spares {report} {
  global spare_share spare_kinds spare_tie spare_group_width fanout_limit
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set logic [count_logic_cells]
  set per_group 0
  foreach {kind master number} $spare_kinds {
    incr per_group $number
  }
  set groups [expr {max(1, round($spare_share * $logic / $per_group))}]
  puts "spares: $logic logic cells, $groups groups of $per_group spares"

  set stream [open $report w]
  puts $stream "group\tx_um\ty_um\tarea\tcells"
  set group 0
  set count [dict create]
  foreach site [spare_sites $groups $spare_group_width] {
    lassign $site x y
    set name_prefix [format "spare_%02d" $group]
    set cells 0
    set offset [expr {-round($spare_group_width * $dbu / 2)}]
    foreach {kind master number} $spare_kinds {
      for {set index 0} {$index < $number} {incr index} {
        set spare [new_inst $master ${name_prefix}_$kind$index]
        set tie [new_inst $spare_tie ${name_prefix}_$kind${index}_tie]
        set low [odb::dbNet_create $block ${name_prefix}_$kind${index}_low]
        touch_net $low
        [$tie findITerm L_LO] connect $low
        foreach cell [list $spare $tie] {
          $cell setLocation [expr {$x + $offset}] $y
          $cell setPlacementStatus PLACED
          set offset [expr {$offset + [[$cell getMaster] getWidth]}]
        }
        foreach mterm [[$spare getMaster] getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            connect_pin [$spare findITerm CLK] [nearest_net [port_clock_net] $spare CLK $fanout_limit]
          } else {
            [$spare findITerm [$mterm getName]] connect $low
          }
        }
        # A spare flop stays free, since the tree builder stops at a
        # flop that may not be touched.
        if {$kind ne "flop"} {
          $spare setDoNotTouch 1
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        dict incr count $master
        incr cells
      }
    }
    puts $stream [format "%s\t%.1f\t%.1f\t%s\t%d" $name_prefix [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] [spare_area $x $y] $cells]
    incr group
  }
  close $stream
  dict for {master number} $count {
    puts "spares: $number $master"
  }
  return [dict create logic $logic groups $groups spares [expr {$groups * $per_group}]]
}
