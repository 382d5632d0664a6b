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
