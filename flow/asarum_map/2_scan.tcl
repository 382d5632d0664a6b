# asarum_map scan flops

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../scan.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

replace_scan_flops

checkpoint 2_scan
