# Slack of a routed level in one sign-off mode

# LEVEL names the level, BUILD_DIR the folder of its finished database and
# parasitics, SIGNOFF_MODE the mode, in which the constraints hold scan_en
# and test_mode, and REPORT_DIR where the figures go.
source [file dirname [info script]]/../$::env(LEVEL)/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl

set mode [flow_env SIGNOFF_MODE func]
set report_dir [flow_env REPORT_DIR $build_dir]
file mkdir $report_dir
set report $report_dir/mode_$mode.figures

read_corner_libraries
read_db $build_dir/8_finish.odb
source $rc_script
read_spef $build_dir/final.spef
read_tree_constraints $sdc_file

set stream [open $report w]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    puts $stream [format "%s_%s_%s_ns %.3f" $mode $check $corner $slack]
    puts [format "modes: %s %s at %s %.3f ns" $mode $check $corner $slack]
  }
}
close $stream
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
puts "modes: wrote $report"
