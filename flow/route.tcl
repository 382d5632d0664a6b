# Detailed routing and hand-off, shared by both levels

set flow_dir [file dirname [info script]]

# Fill the rows, route in detail and repair what the first route left, a few
# rounds at most, so that a route that does not close stops here. Only plain
# fill cells are used, because the kit's decap cells break rule M1.b.
proc route_in_detail {overflow} {
  global build_dir design fill_cells diode_cell antenna_margin bottom_layer top_layer route_repair_rounds

  filler_placement $fill_cells
  check_placement -verbose
  connect_supplies

  set drc_file $build_dir/6_route.drc.rpt
  detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set markers [drc_count $drc_file]
  set antennas [check_antennas]
  for {set round 1} {$round <= $route_repair_rounds && ($markers > 0 || $antennas > 0)} {incr round} {
    puts "detailed route: round $round, $markers violations, $antennas antenna violations"
    if {$antennas > 0} {
      repair_antennas $diode_cell -ratio_margin $antenna_margin
      connect_supplies
    }
    if {$markers > 0} {
      reroute_nets [drc_nets $drc_file]
    }
    detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set markers [drc_count $drc_file]
    set antennas [check_antennas]
  }
  check_antennas -report_file $build_dir/6_route.antenna.rpt
  puts "detailed route: $markers violations, $antennas antenna violations"

  checkpoint 6_route
  estimate_parasitics -global_routing
  report_stage_figures $design $build_dir/6_route
  set stream [open $build_dir/6_route.figures a]
  puts $stream "overflow $overflow"
  puts $stream "drc $markers"
  puts $stream "antenna $antennas"
  close $stream
}

# Check the routed layout, write the netlist, parasitics and figures, and
# stream the GDS with the kit's layouts and those of the blocks placed in it.
proc finish_layout {block_lefs block_gds} {
  global flow_dir build_dir design sdc_file extraction_rules cell_gds sram_gds layer_map tech_lef cell_lef sram_lef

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

  # stream the GDS
  set command [list [flow_env PYTHON_EXE python3] $flow_dir/stream_gds.py \
    --def $build_dir/final.def --out $build_dir/final.gds --map $layer_map]
  foreach lef [concat [list $tech_lef $cell_lef $sram_lef] $block_lefs] {
    lappend command --lef $lef
  }
  foreach gds [concat [list $cell_gds $sram_gds] $block_gds] {
    lappend command --gds $gds
  }
  if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    fail "streaming the GDS failed: $message"
  }
}
