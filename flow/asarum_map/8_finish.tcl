# asarum_map final checks and hand-off files

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../route.tcl

read_corner_libraries
read_db $build_dir/7_eco.odb
source $rc_script

# stream with the partition's own layout as well
finish_layout [list $lane_lef] [list $lane_gds]
