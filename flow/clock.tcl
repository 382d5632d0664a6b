# Clock branches of the macros

# Move the named clock pin of every macro whose name matches the pattern onto
# a net of its own, with no driver, and return the pins.
proc detach_clock_pins {pin_name net_name {pattern *}} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $net
    lappend pins [$inst getName]/$pin_name
  }
  if {[llength $pins] == 0} {
    fail "no macro has a connected $pin_name pin"
  }
  puts "clock: [llength $pins] macro clock pins moved to $net_name"
  return $pins
}

# Drive a detached branch from the clock port through one buffer, placed at
# the centre of the branch's pins and legalized later. The port is only a
# first driver, from which the branch's own delay is timed.
proc attach_clock_branch {port net_name buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set branch [$block findNet $net_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${net_name}_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $branch

  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$branch getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s drives %d pins of %s from (%.2f, %.2f)" \
    [$buffer getName] $sinks $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $buffer
}

# Rising-edge clock arrival at a pin, midway between early and late, in ns,
# or nothing where the clock does not arrive
proc find_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc clock_arrival {pin clock corner} {
  set arrival [find_clock_arrival $pin $clock $corner]
  if {$arrival eq ""} {
    fail "no $clock arrival at $pin"
  }
  return $arrival
}

proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Mean rising-edge clock arrival over the registers, macros left out
proc mean_register_arrival {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
    if {[is_macro_pin $pin]} {
      continue
    }
    set total [expr {$total + [clock_arrival [get_full_name $pin] $clock $corner]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Move the branch buffer's input to the tree net that puts the branch's pins
# the target offset ahead of the mean register arrival at the slow corner.
# The nets whose arrival fits best by estimate are tried in turn, and the
# best one as timed is kept. A net near the branch is preferred, and one at
# the fanout limit is passed over.
proc tap_clock_branch {clock buffer macro_pins target max_fanout {trials 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set input [$buffer getName]/A
  set branch_delay [expr {[mean_arrival $macro_pins $clock slow] - [clock_arrival $input $clock slow]}]

  # Time the registers with the branch off the tree, since its wire loads
  # whatever net it hangs on.
  set input_iterm [$buffer findITerm A]
  $input_iterm disconnect
  estimate_parasitics -placement
  set wanted [expr {[mean_register_arrival $clock slow] - $target - $branch_delay}]
  lassign [$buffer getLocation] buffer_x buffer_y

  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] >= $max_fanout + 1} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {$driver_inst eq $buffer} {
      continue
    }
    set arrival [find_clock_arrival [$driver_inst getName]/X $clock slow]
    if {$arrival eq ""} {
      continue
    }
    # Count a net 100 um further away as 0.03 ns off, roughly what its wire
    # to the buffer adds.
    lassign [$driver_inst getLocation] x y
    set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $dbu}]
    lappend candidates [list [expr {abs($arrival - $wanted) + 0.0003 * $distance}] $net]
  }
  if {![llength $candidates]} {
    fail "no tree net can drive the branch of [$buffer getName]"
  }

  # Legalization moves the buffer towards its new driver, so each trial is
  # legalized before it is timed.
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$trials - 1}]] {
    set net [lindex $candidate 1]
    $input_iterm disconnect
    $input_iterm connect $net
    $buffer setLocation $buffer_x $buffer_y
    detailed_placement
    estimate_parasitics -placement
    set offset [expr {[mean_register_arrival $clock slow] - [mean_arrival $macro_pins $clock slow]}]
    set error [expr {abs($offset - $target)}]
    puts [format "clock: %s on %s gives %.3f ns" [$buffer getName] [$net getName] $offset]
    if {$error < $best_error} {
      set best_error $error
      set best $net
    }
  }
  $input_iterm disconnect
  $input_iterm connect $best
  $buffer setLocation $buffer_x $buffer_y
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: %s taps %s, %.3f ns from the target offset" [$buffer getName] [$best getName] $best_error]
}

# How far the macro clock pins run ahead of the mean register arrival, at
# each corner, to the log and a figures file
proc report_clock_offset {clock macro_pins file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set mean [mean_register_arrival $clock $corner]
    foreach pin $macro_pins {
      set arrival [clock_arrival $pin $clock $corner]
      set line [format "%s %s registers %.3f macro %.3f ahead %.3f" $corner $pin $mean $arrival [expr {$mean - $arrival}]]
      puts "clock: $line"
      puts $stream $line
    }
  }
  close $stream
}

# Read the constraints against a built tree. The ideal latency that they put
# on the SRAM clock pins would hide the SRAM branch from timing, so it is
# taken off again.
proc read_tree_constraints {sdc_file} {
  set ::clock_tree_built 1
  read_checked_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set macro_clock_pins [get_pins -quiet -hierarchical */A_CLK]
  if {[llength $macro_clock_pins]} {
    unset_clock_latency $macro_clock_pins
  }
}

# Clock arrival at the clock pin of each hardened partition, against the mean
# register arrival of this level, to the log and a figures file
proc report_partition_clocks {clock master pin_name file} {
  set stream [open $file w]
  foreach corner {slow fast} {
    set mean [mean_register_arrival $clock $corner]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set arrival [clock_arrival [$inst getName]/$pin_name $clock $corner]
      set line [format "%s %s registers %.3f pin %.3f ahead %.3f" $corner [$inst getName] $mean $arrival [expr {$mean - $arrival}]]
      puts "clock: $line"
      puts $stream $line
    }
  }
  close $stream
}
