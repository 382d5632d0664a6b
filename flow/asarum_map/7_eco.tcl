# asarum_map electrical repair on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../eco.tcl

read_corner_libraries
read_db $build_dir/6_route.odb
source $rc_script

# Give the cuts the technology LEF's resistance back, which setRC.tcl lowers
# tenfold. Sign-off extracts with the LEF's values.
foreach {layer ohms} $lef_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
read_tree_constraints $sdc_file

# Sign-off times the slow corner with the rules' capacitance times 1.12, so a
# pin counts as over its limit when its slow slew or load times that is over.
proc electrical_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance \
    -max_count 100000 -digits 4 -corner slow}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit value]
        && $value * $::signoff_slow_cap_scale > $limit} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# strengthen the drivers of pins over their slew or load limit
set nets [repair_drivers $stronger_cells]
set markers 0
if {[llength $nets]} {
  reroute_after_swaps $nets $fill_cells
  set drc_file $build_dir/7_eco.drc.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set markers [drc_count $drc_file]
  for {set round 1} {$round <= $route_repair_rounds && $markers > 0} {incr round} {
    reroute_nets [drc_nets $drc_file]
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [drc_count $drc_file]
  }
}
puts "eco: [llength $nets] nets changed, $markers violations"

check_placement -verbose
checkpoint 7_eco
set stream [open $build_dir/7_eco.figures w]
puts $stream "eco_nets [llength $nets]"
puts $stream "drc $markers"
close $stream
