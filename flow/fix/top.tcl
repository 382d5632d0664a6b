# asarum_map on the fixed partition's views

source [file dirname [info script]]/../asarum_map/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl

set base_dir [flow_env BASE_DIR build/$design/eco]

# The partition keeps its pins and outline, which make checks from its
# LEF, so the top's cells and wires stay as the kit update left them. Only
# the partition's timing views are new.
read_corner_libraries
read_db $base_dir/8_finish.odb
source $rc_script

set partitions 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    incr partitions
  }
}
if {$partitions == 0} {
  fail "no $lane_master in $base_dir/8_finish.odb"
}
puts "top: $partitions partitions take the views of $lane_dir"

checkpoint 6_route

# time the top on its own extracted wires and the new views
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_route.spef
read_spef $build_dir/6_route.spef
read_tree_constraints $sdc_file
check_constrained
report_stage_figures $design $build_dir/6_route
