# map_lane routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../eco.tcl
source [file dirname [info script]]/../route.tcl

read_corner_libraries
read_db $build_dir/5_cts.odb
read_tree_constraints $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# route globally, with room kept on the crowded lower layers
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [global_route_overflow $build_dir/6_route.congestion.rpt]
if {$overflow > 0} {
  fail "global route overflows in $overflow gcells, see $build_dir/6_route.congestion.rpt"
}

# repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# repair antennas with diodes, then route again where they went in
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

route_in_detail $overflow
