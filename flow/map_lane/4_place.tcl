# map_lane placement

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/../reports.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb
read_checked_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal Metal1-TopMetal1 -clock Metal1-TopMetal1

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# stitch the chains by location, once the flops have settled
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains clk_core $chain_ports $scan_strip $synchronizer_first_stage $scan_buffer

# put a buffer at every port, as sign-off asks
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

check_constrained
checkpoint 4_place
write_verilog $build_dir/4_place.v
report_placement_figures $design $build_dir/4_place
