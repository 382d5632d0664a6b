# asarum_map final checks and hand-off files

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl

read_corner_libraries
read_db $build_dir/7_eco.odb
source $rc_script

check_placement -verbose
check_supply_pins
check_macros
set antennas [check_antennas -report_file $build_dir/8_finish.antenna.rpt]
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}

# Write the layout before extraction, which drops the router's patches.
checkpoint 8_finish
write_verilog $build_dir/8_finish.v
file copy -force $build_dir/8_finish.def $build_dir/final.def
file copy -force $build_dir/8_finish.v $build_dir/final.v

# time on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_tree_constraints $sdc_file
check_constrained
report_stage_figures $design $build_dir/8_finish

# stream the GDS with the kit's cell and SRAM layouts and the partition's own
set gds_layouts [list $cell_gds $sram_gds $lane_gds]
set command [list [flow_env PYTHON_EXE python3] [file dirname [info script]]/../stream_gds.py \
  --def $build_dir/final.def --out $build_dir/final.gds --map $layer_map]
foreach lef [list $tech_lef $cell_lef $sram_lef $lane_lef] {
  lappend command --lef $lef
}
foreach gds $gds_layouts {
  lappend command --gds $gds
}
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
  fail "streaming the GDS failed: $message"
}
