# Clock insertion delay of asarum_map

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/environment.tcl
source [file dirname [info script]]/flat_design.tcl

proc fail {message} {
  puts "clock_insertion: FAIL: $message"
  exit 1
}

set mode [need SIGNOFF_MODE]
set corner [need CLOCK_CORNER]
set top_netlist [need CLOCK_TOP_NETLIST]
set lane_netlist [need CLOCK_LANE_NETLIST]
set spef_dir [need CLOCK_SPEF_DIR]
set sdc_file [need CLOCK_SDC]
set report_file [need CLOCK_REPORT]

# The typical corner takes the nominal extraction, the others its scaled copies.
set spef_names {slow slow typ nominal fast fast}
if {![dict exists $spef_names $corner]} {
  fail "CLOCK_CORNER is $corner, not one of [dict keys $spef_names]"
}
set top_spef $spef_dir/asarum_map/[dict get $spef_names $corner].spef
set lane_spef $spef_dir/map_lane/[dict get $spef_names $corner].spef

# check every input before reading any
foreach file [list $top_netlist $lane_netlist $sdc_file $top_spef $lane_spef {*}[set ${corner}_libs]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read one corner a session. With several corners defined, read_spef -path
# left most drivers of this design without parasitics.
puts "clock_insertion: $corner corner, $top_spef and $lane_spef"
set lanes [read_flat_design $corner $top_netlist $lane_netlist $top_spef $lane_spef]

# Only drivers without loads, such as unread ports and unused SRAM
# outputs, may lack parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    fail "the annotation report names $name, which is no pin or port"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, [lindex $loaded 0] the first"
}

# read the constraints as after the clock tree
read_flat_constraints $sdc_file
sta::worst_slack_cmd max

# Arrival of the clock's rising edge at a pin, midway between early and
# late, as the port budgets' mean counts it
proc rise_arrival {pin clock} {
  set arrival [pin_clock_arrival $pin $clock]
  if {$arrival eq ""} {
    return ""
  }
  return [expr {$arrival - [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]}]
}

# Every flop clocked on the rising edge is a sink. The SRAMs are clocked
# ahead of the registers on purpose and are left out, as are the clock
# gates, which are latches.
set lines [list "clock corner group registers min_ns mean_ns max_ns spread_ns"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  if {[llength [all_registers -fall_clock $clock -edge_triggered]]} {
    fail "$clock clocks registers on its falling edge, which this report does not measure"
  }
  set times [dict create all {} top {} partitions {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      continue
    }
    set name [get_full_name $pin]
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      fail "$clock reaches $name without a propagated arrival"
    }
    set group top
    foreach lane $lanes {
      if {[string match $lane/* $name]} {
        set group partitions
        break
      }
    }
    dict lappend times $group $time
    dict lappend times all $time
  }
  if {![llength [dict get $times all]]} {
    fail "$clock reaches no register"
  }

  # minimum, mean and maximum of each group
  foreach group {all top partitions} {
    set values [dict get $times $group]
    if {![llength $values]} {
      lappend lines "$clock $corner $group 0 - - - -"
      puts [format "clock_insertion: %-8s %-4s %-10s no registers" $clock $corner $group]
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s %s %s %d %.4f %.4f %.4f %.4f" \
      $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
    puts [format "clock_insertion: %-8s %-4s %-10s %5d registers, min %.4f mean %.4f max %.4f ns, spread %.4f ns" \
      $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
  }

  # Name the register from which the constraints count the port budgets.
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set pin $::clock_arrival::chosen($key)
    set line [format "%s %s reference %s %.4f" $clock $corner [get_full_name $pin] [rise_arrival $pin $clock]]
    lappend lines "# $line"
    puts "clock_insertion: $line ns"
  }
}

# write the table once every clock is measured
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts "clock_insertion: $mode mode, $corner corner, wrote $report_file"
exit 0
