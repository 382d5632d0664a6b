# asarum_map settings

source [file dirname [info script]]/../kit.tcl

set design asarum_map
set build_dir [flow_env BUILD_DIR build/asarum_map]
set netlist [flow_env NETLIST $build_dir/synth.v]
set sdc_file [flow_env SDC_FILE constraints/asarum_map.sdc]
set lane_dir [flow_env LANE_DIR build/map_lane]
set lane_master map_lane
set lane_lef $lane_dir/views/$lane_master.lef
lappend slow_libs $lane_dir/views/${lane_master}_slow.lib
lappend fast_libs $lane_dir/views/${lane_master}_fast.lib
lappend typ_libs $lane_dir/views/${lane_master}_typ.lib
set lane_gds $lane_dir/final.gds
file mkdir $build_dir

# floorplan
set lane_gap 40.0
set north_strip 40.0
set south_band 250.0
set side_margin 20.0
set die_margin_x 3.84
set die_margin_y 3.78
set macro_halo 10.0
set north_strip_cells u_lane_input*

# Counter SRAMs by instance name and the pair of lanes above each. Each
# lies on the south core edge, centred under the channel between its lanes,
# with its pins north.
set counter_roles {
  counter_a *counter_a*  {0 1}
  counter_b *counter_b*  {2 3}
}

# pins
set pin_layer Metal4
set side_pin_layer Metal3
set centre_pins {clk_core rst_core_n scan_* test_mode}
set centre_width 160.0
set lane_out_margin 10.0

# grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 3.0
set top_strap_pitch 40.0
set top_strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set grid_halo 2.0

# placement
set place_density 0.6

# Nets that cross the die, such as the reset to the north strip, get a
# repeater every 800 um. Left to timing repair alone they became chains of
# small buffers with long wires between them, and with 400 um the repair
# strung short buf_2 stages along the test_mode net instead.
set max_wire_length 800.0
set scan_strip 30.0
set scan_buffer sg13g2_buf_2
set synchronizer_first_stage *first_stage*
set scan_domains {
  clk_core {16 17}
  pclk     {18}
}

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set sram_clock_buffer sg13g2_buf_16
set sram_clock_offset 0.5
set hold_margin 0.1

# routing
set bottom_layer Metal1
set top_layer TopMetal2
# The south band between the counter SRAMs' pins and the partitions is 130 um
# high and carries every bus of the top along the die, so it keeps more of
# its capacity than the partition does, and all of it on the horizontal
# layers.
set layer_adjustments {
  Metal2    0.3
  Metal3    0
  Metal4    0.1
  Metal5    0
  TopMetal1 0.1
  TopMetal2 0
}
set antenna_margin 10
set route_repair_rounds 3

# electrical repair, judged as sign-off times the slow corner
set signoff_slow_cap_scale 1.12
set lef_cut_resistance {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1 4.0
  TopVia2 2.2
}
