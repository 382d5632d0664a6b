# asarum_map kit update

source [file dirname [info script]]/../asarum_map/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../fences.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/kit_swap.tcl

set frozen_dir [flow_env FROZEN_DIR build/asarum_map]
set banned [read_banned_cells [flow_env BANNED_CELLS $platform_dir/../banned_cells.txt]]

# The partitions come from their own kit update, whose views LANE_DIR names.
read_corner_libraries
read_db $frozen_dir/8_finish.odb
set locations [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}

# strip the routing, fill and diodes
remove_fillers
remove_signal_wires
clear_markers
remove_diodes $diode_cell

# swap the banned cells
replace_banned_flops $banned $eco_flop $eco_scan_mux
remove_delay_cells $banned $eco_buffer
check_no_banned_cells $banned
connect_supplies

# make room for the new cells, the tree and the macros held
set held [lock_clock_and_macros]
add_to_fences
detailed_placement
release_cells $held
puts "kit update: [count_moved_cells $locations] frozen cells moved"

# repair on the new wire capacitance and the partitions' new views
read_tree_constraints $sdc_file
source $rc_script
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
recentre_hold_buffers
add_to_fences
set held [lock_clock_and_macros]
detailed_placement
release_cells $held
optimize_mirroring
check_placement -verbose
connect_supplies

# Write the database under the name that the routing stage reads.
estimate_parasitics -placement
check_constrained
checkpoint 5_cts
write_verilog $build_dir/5_cts.v
report_stage_figures $design $build_dir/5_cts
