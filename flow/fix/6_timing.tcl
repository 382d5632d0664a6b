# map_lane functional ECO: timing repair on the routed patch

source [file dirname [info script]]/../map_lane/settings.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../eco.tcl
source [file dirname [info script]]/cones.tcl

read_corner_libraries
read_db $build_dir/6_route.odb
source $rc_script
read_spef $build_dir/6_route.spef
read_tree_constraints $sdc_file
set_dont_use $dont_use_cells

# Old cells are held, in place and size. Repair may buffer any net, since a
# patch register's new clock leaf can bring hold misses to old paths into
# it.
set block [ord::get_db_block]
set patch_cells [dict create]
set stream [open $build_dir/5_patch.cells]
foreach name [split [string trim [read $stream]] \n] {
  dict set patch_cells $name 1
}
close $stream

global_route -start_incremental
remove_fillers
set locations [dict create]
set masters [dict create]
set held {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# repair on the extracted wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# Place what repair added or resized with every old cell locked, and lay
# the wires of their nets anew.
set changed {}
set patch_new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    puts "timing: repair added $name ([[$inst getMaster] getName])"
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "timing: repair resized $name to [[$inst getMaster] getName]"
    lappend changed $inst
  }
  if {[dict exists $patch_cells $name] || ![dict exists $locations $name]} {
    lappend patch_new_insts $inst
  }
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && ![dict exists $patch_cells $name] \
      && [dict get $locations $name] ne [$inst getLocation]} {
    $inst setLocation {*}[dict get $locations $name]
    incr restored
  }
}
puts "timing: $restored old cells put back in place"
place_new_cells
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $changed $inst] >= 0 || \
      ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation])} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "timing: [llength $changed] cells added or resized, [llength $nets] nets to route"

# route, a few rounds at most, then fill
set drc_file $build_dir/6_timing.drc.rpt
filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set markers [drc_count $drc_file]
for {set round 1} {$round <= $route_repair_rounds && $markers > 0} {incr round} {
  reroute_nets [drc_nets $drc_file]
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set markers [drc_count $drc_file]
}
set antennas [check_antennas]
check_antennas -report_file $build_dir/6_timing.antenna.rpt
puts "detailed route: $markers violations, $antennas antenna violations"
check_placement -verbose
checkpoint 6_timing

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_timing.spef
read_spef $build_dir/6_timing.spef
read_tree_constraints $sdc_file
report_stage_figures $design $build_dir/6_timing
set stream [open $build_dir/6_timing.figures a]
puts $stream "cells_changed [llength $changed]"
puts $stream "nets_rerouted [llength $nets]"
puts $stream "drc $markers"
puts $stream "antenna $antennas"
close $stream
