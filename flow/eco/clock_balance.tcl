# Clock changes of the kit update at the top

# worst slack into a list of pins at one corner
proc worst_slack_into {pins side corner} {
  set paths [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    fail "no $side path into [get_full_name [lindex $pins 0]] at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# the clock buffer that drives a pin's net, or "" at a port or other cell
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![string match *buf* [get_property $cell ref_name]]} {
    return ""
  }
  return $cell
}

# Feed each SRAM's clock buffer from an earlier buffer of the same branch.
# The SRAM then takes its inputs earlier, so that their hold needs fewer
# buffers, while its read data gains the same time for setup. The climb stops
# once the fast corner's gain covers the hold shortfall of the SRAM inputs,
# or before the slow corner's setup slack into them falls below the floor.
proc advance_macro_clocks {buffers setup_floor hold_target} {
  set block [ord::get_db_block]
  foreach name $buffers {
    set macros {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
      if {[is_macro_pin $pin]} {
        lappend macros [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {[llength $macros] != 1} {
      fail "$name drives [llength $macros] macros, not one"
    }
    set macro [lindex $macros 0]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *CLK]
    set hold_slack [worst_slack_into [get_pins $inputs] min fast]
    set setup_slack [worst_slack_into [get_pins $inputs] max slow]
    set need [expr {$hold_target - $hold_slack}]

    # Climb the branch, one buffer at a time.
    set first [clock_driver [get_pins $name/A]]
    if {$first eq ""} {
      fail "$name/A is not driven by a clock buffer"
    }
    set first_fast [clock_arrival [get_full_name $first]/X clk_core fast]
    set first_slow [clock_arrival [get_full_name $first]/X clk_core slow]
    set chosen ""
    set gain_fast 0.0
    set gain_slow 0.0
    set candidate $first
    while {1} {
      set candidate [clock_driver [lindex [get_pins -of_objects $candidate -filter "direction == input"] 0]]
      if {$candidate eq ""} {
        break
      }
      set step_fast [expr {$first_fast - [clock_arrival [get_full_name $candidate]/X clk_core fast]}]
      set step_slow [expr {$first_slow - [clock_arrival [get_full_name $candidate]/X clk_core slow]}]
      if {$setup_slack - $step_slow < $setup_floor} {
        break
      }
      set chosen $candidate
      set gain_fast $step_fast
      set gain_slow $step_slow
      if {$gain_fast >= $need} {
        break
      }
    }
    puts [format "clock: %s into %s: hold %.3f ns short at fast, setup slack %.3f ns at slow" \
      $name $macro $need $setup_slack]
    if {$chosen eq ""} {
      puts "clock: $name stays on [get_full_name $first]"
      continue
    }

    # Move the buffer's input onto the chosen buffer's net.
    set new_net [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $chosen]/X]]]]
    set iterm [[$block findInst $name] findITerm A]
    $iterm disconnect
    $iterm connect $new_net
    puts [format "clock: %s now follows %s, %.3f ns earlier at fast and %.3f ns at slow" \
      $name [get_full_name $chosen] $gain_fast $gain_slow]
  }
}

# whether a register's outputs reach a partition pin, through buffers
proc meets_partition {register partition_master} {
  set block [ord::get_db_block]
  set frontier [get_pins -of_objects $register -filter "direction == output"]
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $partition_master} {
          return 1
        }
        if {[string match *buf* [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Strengthen the weak buffers under clock gates whose registers meet a
# partition's pins. The gates' small branches put those registers up to
# 0.3 ns after the partitions' own port registers, the whole of the port
# budgets' allowance for skew.
proc strengthen_port_clock_branches {partition_master gate_pattern strong_buffer} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster $strong_buffer]
  if {$strong eq "NULL"} {
    fail "no master $strong_buffer"
  }
  set resized {}
  foreach gate [get_cells -hierarchical $gate_pattern] {
    if {![string match *lgcp* [get_property $gate ref_name]]} {
      continue
    }
    # Walk the branch below the gate.
    set buffers {}
    set registers {}
    set frontier [list [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match *buf* [get_property $cell ref_name]]} {
          lappend buffers $cell
          lappend frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } else {
          lappend registers $cell
        }
      }
    }

    # Keep the branches whose registers drive a partition pin.
    set at_port 0
    foreach register $registers {
      if {[meets_partition $register $partition_master]} {
        set at_port 1
        break
      }
    }
    if {!$at_port} {
      continue
    }
    foreach buffer $buffers {
      set inst [$block findInst [get_full_name $buffer]]
      set master [$inst getMaster]
      if {[$master getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster $strong
        lappend resized $inst
      }
    }
  }

  puts "clock: [llength $resized] buffers under port register gates now $strong_buffer"
  return $resized
}

