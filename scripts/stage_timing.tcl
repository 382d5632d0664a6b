# Stage timing in one sign-off mode

source [file dirname [info script]]/environment.tcl

set level [need LEVEL]
set database [need STAGE_DB]
set mode [need SIGNOFF_MODE]
set out_file [need STAGE_OUT]
source [file dirname [info script]]/../flow/$level/settings.tcl
source [file dirname [info script]]/../flow/reports.tcl
source [file dirname [info script]]/../flow/clock.tcl

read_corner_libraries
read_db $database
source $rc_script

# Take the stage's extraction where it wrote one, else the placement's
# estimate. The clocks are propagated, so only a stage with its clock tree
# built can be timed this way.
set spef_file [flow_env STAGE_SPEF ""]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# Read the constraints with the mode named, so that scan_en and test_mode are
# held at the mode's values as the sign-off holds them.
read_tree_constraints $sdc_file

set stream [open $out_file w]
foreach corner {slow fast} {
  set setup [format %.3f [worst_slack -max -corner $corner]]
  set setup_tns [format %.3f [total_negative_slack -max -corner $corner]]
  set hold [format %.3f [worst_slack -min -corner $corner]]
  puts $stream "$mode $corner $setup $setup_tns $hold"
  puts "stage_timing: $level $mode $corner setup $setup tns $setup_tns hold $hold"
}
close $stream

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3
