# map_lane settings

source [file dirname [info script]]/../kit.tcl

set design map_lane
set build_dir [flow_env BUILD_DIR build/map_lane]
set netlist [flow_env NETLIST $build_dir/synth.v]
set sdc_file [flow_env SDC_FILE constraints/map_lane.sdc]
file mkdir $build_dir

# floorplan
set utilization 0.52

# Placement adds tie cells for every tied pin, repair buffers and the scan
# output buffers. The outline leaves room for them so that the placed
# utilization is on target.
set placement_growth 0.065
set aspect 1.4
set die_margin_x 3.84
set die_margin_y 3.78
set macro_halo 10.0
set south_strip 70.0

# The drop store and the add context stand one row apart. Abutted, their
# Metal2 and n-well shapes broke rules M2.b and NW.b1 along the shared edge.
set sram_pair_gap 3.78
set drop_band_share 0.55

# SRAM roles by instance name, north to south
set sram_roles {
  drop_context *u_drop_context*     R0
  drop_store   *u_drop_store*       MX
  add_context  *u_mapper*u_context*  R0
  add_store    *u_mapper*u_store*    MX
}

# pins
set pin_layer Metal4
set lane_in_pitch 12.0
set lane_in_start 24.0

# South edge groups as fractions of the die width, west to east. A port takes
# the first group that matches it.
set south_groups {
  drop_*      0.02 0.14
  add_*       0.14 0.30
  lane_out_*  0.30 0.42
  clk_core    0.49 0.51
  rst_core_n  0.47 0.49
  scan_*      0.51 0.56
  test_mode   0.51 0.56
  cfg_*       0.56 0.82
  evt_*       0.82 0.98
}

# grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 12.0
set grid_halo 2.0

# placement
set place_density 0.62
set scan_strip 30.0
set scan_chain_count 4
set scan_buffer sg13g2_buf_2
set synchronizer_first_stage *first_stage*

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The kit's fanout limit of 8 holds on clock nets too.
set clock_cluster_size 8
set clock_cluster_diameter 60

# SRAM clock branch, ahead of the mean register arrival at the slow corner
set sram_clock_buffer sg13g2_buf_16
set sram_clock_offset 0.5

# Hold repair aims 0.1 ns past every hold check, since the SRAM inputs ask
# for up to 1.0 ns at the slow corner and extraction takes a few tens of ps
# of what the estimates give.
set hold_margin 0.1

# routing
set bottom_layer Metal1
set top_layer TopMetal1

# Global routing keeps room on Metal2 and Metal3, where the pins and the
# SRAM pin rows crowd the detailed router.
set layer_adjustments {
  Metal2    0.65
  Metal3    0.5
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}
set antenna_margin 10
set route_repair_rounds 3
