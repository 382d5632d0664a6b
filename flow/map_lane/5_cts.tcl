# map_lane clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl

read_corner_libraries
read_db $build_dir/4_place.odb
read_checked_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# The SRAMs leave the register tree before it is built, and come back on a
# branch of their own, tapped from the tree where it puts them the offset
# ahead of the registers. Built together, the tree would balance them to
# the registers and undo the offset.
set sram_clock_pins [detach_clock_pins A_CLK sram_clock]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# The constraints model the offset before the tree as an ideal latency on
# the SRAM clock pins. Left in place it would hide the branch from timing,
# so it is taken off once the branch is built.
set ::clock_tree_built 1
unset_clock_latency [get_pins $sram_clock_pins]
set sram_buffer [attach_clock_branch clk_core sram_clock $sram_clock_buffer]
detailed_placement
tap_clock_branch clk_core $sram_buffer $sram_clock_pins $sram_clock_offset $clock_cluster_size
estimate_parasitics -placement
report_clock_offset clk_core $sram_clock_pins $build_dir/5_cts.offset

# Port budgets now count from the tree's mean arrival.
read_tree_constraints $sdc_file
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_constrained
checkpoint 5_cts
write_verilog $build_dir/5_cts.v
write_sdc $build_dir/5_cts.sdc
report_stage_figures $design $build_dir/5_cts
