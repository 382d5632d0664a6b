# asarum_map clock tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../fences.tcl

read_corner_libraries
read_db $build_dir/4_place.odb
read_checked_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Each counter SRAM leaves the register tree before it is built, and comes
# back on a branch of its own, tapped from the tree as in the partition. The
# two lie 1.8 mm apart, so each gets its own branch.
set sram_clock_pins {}
foreach {role pattern pair} $counter_roles {
  dict set sram_clock_pins $role [detach_clock_pins A_CLK ${role}_clock $pattern]
}

# The partitions are sinks whose insertion delay the tree builder takes from
# their timing views, so their clock pins are reached that much earlier
# than the top's registers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Take the constraints' ideal SRAM latency off, as in the partition.
set ::clock_tree_built 1
unset_clock_latency [get_pins -hierarchical */A_CLK]
set sram_buffers {}
dict for {role pins} $sram_clock_pins {
  lappend sram_buffers [attach_clock_branch clk_core ${role}_clock $sram_clock_buffer]
}
detailed_placement
foreach buffer $sram_buffers pins [dict values $sram_clock_pins] {
  tap_clock_branch clk_core $buffer $pins $sram_clock_offset $clock_cluster_size
}
report_clock_offset clk_core [concat {*}[dict values $sram_clock_pins]] $build_dir/5_cts.offset
report_partition_clocks clk_core $lane_master clk_core $build_dir/5_cts.partitions

# Port budgets now count from the tree's mean arrival.
read_tree_constraints $sdc_file
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
recentre_hold_buffers
add_to_fences
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
check_constrained
checkpoint 5_cts
write_verilog $build_dir/5_cts.v
report_stage_figures $design $build_dir/5_cts
