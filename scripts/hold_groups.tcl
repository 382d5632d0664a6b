# Hold buffer area by endpoint group

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/environment.tcl

set top_netlist [need HOLD_TOP_NETLIST]
set lane_netlist [need HOLD_LANE_NETLIST]
set report [need HOLD_REPORT]
foreach file [list $top_netlist $lane_netlist] {
  if {![file exists $file]} {
    puts "hold_groups: FAIL: $file is missing"
    exit 2
  }
}

# read the cells' areas and both netlists
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $lane_netlist
link_design asarum_map

# group of one endpoint pin
proc endpoint_group {pin} {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13* $ref]} {
    switch -glob $port {
      A_DIN* { return "SRAM data" }
      A_BM* { return "SRAM mask" }
      A_ADDR* { return "SRAM address" }
      default { return "SRAM control" }
    }
  }
  if {$ref eq "map_lane"} {
    return "partition ports"
  }
  set name [get_full_name $cell]
  if {[string match *_scan_mux $name] && $port ne "A0"} {
    return "scan paths"
  }
  if {$port in {SCD SCE}} {
    return "scan paths"
  }
  return "registers in [lindex [split $name .] 0]"
}

# cells that pass the hold delay on towards the endpoint
proc passes_on {cell} {
  set name [get_full_name $cell]
  foreach pattern {hold* output* rebuffer* split* load_slew* max_length* wire*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow each hold buffer forward to the endpoints that it delays.
set groups [dict create]
set total 0.0
set count 0
foreach buffer [get_cells hold*] {
  set area [get_property [get_lib_cells -of_objects $buffer] area]
  set total [expr {$total + $area}]
  incr count
  set frontier [list $buffer]
  set seen [dict create]
  set ends {}
  while {[llength $frontier]} {
    set cell [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -of_objects $output]
      foreach port [get_ports -quiet -of_objects $net] {
        lappend ends "ports [regsub {\[.*} [get_full_name $port] {}]"
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set next [get_cells -of_objects $load]
        if {[string match *antenna* [get_property $next ref_name]]} {
          continue
        }
        if {[passes_on $next]} {
          if {![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend frontier $next
          }
        } else {
          lappend ends [endpoint_group $load]
        }
      }
    }
  }
  set key [join [lsort -unique $ends] " + "]
  if {$key eq ""} {
    set key "no endpoint"
  }
  dict incr counts $key
  if {![dict exists $groups $key]} {
    dict set groups $key 0.0
  }
  dict set groups $key [expr {[dict get $groups $key] + $area}]
}
if {!$count} {
  puts "hold_groups: FAIL: no hold buffer in $top_netlist"
  exit 1
}

# Write the groups, largest first.
set stream [open $report w]
puts $stream [format "%-50s %7s %10s %7s" group cells um2 share]
foreach key [lsort -command [list apply {{groups a b} {
    expr {[dict get $groups $a] < [dict get $groups $b] ? 1 : -1}}} $groups] [dict keys $groups]] {
  set line [format "%-50s %7d %10.1f %6.1f%%" $key [dict get $counts $key] [dict get $groups $key] \
    [expr {100.0 * [dict get $groups $key] / $total}]]
  puts $stream $line
  puts "hold_groups: $line"
}
puts $stream [format "%-50s %7d %10.1f %6.1f%%" total $count $total 100.0]
close $stream
puts [format "hold_groups: %d hold buffers, %.1f um2, in %s" $count $total $report]
exit 0
