# map_lane electrical repair on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../eco.tcl

read_corner_libraries
read_db $build_dir/[flow_env ROUTED_STAGE 6_route].odb
source $rc_script
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
read_tree_constraints $sdc_file

# strengthen the drivers of pins over their slew or load limit
set nets [repair_drivers $stronger_cells]
set markers 0
if {[llength $nets]} {
  reroute_after_swaps $nets $fill_cells
  set drc_file $build_dir/7_eco.drc.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set markers [drc_count $drc_file]
  for {set round 1} {$round <= $route_repair_rounds && $markers > 0} {incr round} {
    reroute_nets [drc_nets $drc_file]
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [drc_count $drc_file]
  }
}
puts "eco: [llength $nets] nets changed, $markers violations"

check_placement -verbose
checkpoint 7_eco
set stream [open $build_dir/7_eco.figures w]
puts $stream "eco_nets [llength $nets]"
puts $stream "drc $markers"
close $stream
