# The top and its partition copies, flat

# Read one corner's libraries, both netlists and their parasitics, each
# partition copy's under its instance, and give the copies' names.
proc read_flat_design {corner top_netlist lane_netlist top_spef lane_spef} {
  foreach lib [set ::${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design asarum_map

  set lanes [lsort [lmap cell [get_cells -filter "ref_name == map_lane" *] { get_full_name $cell }]]
  if {[llength $lanes] != 4} {
    puts "ERROR: [llength $lanes] map_lane instances, not 4"
    exit 1
  }
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  return $lanes
}

# Read the constraints as after the clock tree, with clocks propagated, and
# take the ideal SRAM clock latency off, as the flow does once the tree is
# built: the propagated clock carries the offset. Give the SRAM clock pins.
proc read_flat_constraints {sdc_file} {
  set ::clock_tree_built 1
  uplevel #0 [list source $sdc_file]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set sram_clock_pins [get_pins -quiet -hierarchical */A_CLK]
  if {[llength $sram_clock_pins]} {
    unset_clock_latency $sram_clock_pins
  }
  return $sram_clock_pins
}

# Mean of the earliest and latest arrival of a rising clock edge at a pin,
# or nothing where no clock reaches it. Given a clock, only its paths count.
proc pin_clock_arrival {pin {clock_name ""}} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set times {}
  foreach side {min max} {
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {$clock_name eq ""} {
        set match [regexp {\(clock prop\)} [$path tag]]
      } else {
        set match [expr {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] && $source eq $clock_name}]
      }
      if {$match} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $found]} {
      return ""
    }
    lappend times [tcl::mathfunc::$side {*}$found]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
