# Kit update of one level

# LEVEL names the level, map_lane or asarum_map.
if {![info exists ::env(LEVEL)]} {
  puts "ERROR: LEVEL is not set"
  exit 1
}
source [file dirname [info script]]/../$::env(LEVEL)/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../fences.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/kit_swap.tcl
source [file dirname [info script]]/clock_balance.tcl

set frozen_dir [flow_env FROZEN_DIR build/$design]
set banned [read_banned_cells [flow_env BANNED_CELLS $platform_dir/../banned_cells.txt]]

# At the top the partitions come from their own kit update, whose views
# LANE_DIR names.
read_corner_libraries
read_db $frozen_dir/8_finish.odb

# The top keeps its cells in the fences of their lanes, and its hold
# buffers near their nets, as its own stages do.
set fenced [expr {[llength [[ord::get_db_block] getRegions]] > 0}]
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
if {$fenced} {
  add_to_fences
}
detailed_placement
release_cells $held
puts "kit update: [count_moved_cells $locations] frozen cells moved"

# repair on the new wire capacitance
read_tree_constraints $sdc_file
source $rc_script
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Move the top's clocks ahead of the repairs that they relieve. The
# constraints are read again once the wires are estimated, so that the port
# budgets' reference register is chosen on the arrivals that the repairs see.
if {$design eq "asarum_map"} {
  read_tree_constraints $sdc_file
  estimate_parasitics -placement
  advance_macro_clocks $macro_clock_buffers $macro_setup_floor $macro_hold_target
  set resized [strengthen_port_clock_branches $lane_master $port_gate_pattern $strong_clock_buffer]
  set free_clock_cells [lmap inst $resized { $inst getName }]
  estimate_parasitics -placement
}
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
if {$fenced} {
  recentre_hold_buffers
  add_to_fences
}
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
