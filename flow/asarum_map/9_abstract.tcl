# asarum_map abstract for the chip

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl

# One corner a session, with the partitions' views of that corner, because
# a view written with several corners loaded takes the slow clock-to-output.
set corner [flow_env CORNER slow]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/8_finish.odb

# write the views from the constraints without the driving cells
set stream [open $sdc_file]
set lines [split [read $stream] \n]
close $stream
set view_sdc $build_dir/abstract_$corner.sdc
set stream [open $view_sdc w]
foreach line $lines {
  if {![string match *set_driving_cell* $line]} {
    puts $stream $line
  }
}
close $stream
source $rc_script
read_spef $build_dir/final.spef
read_tree_constraints $view_sdc

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
