# IHP SG13G2 views

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $platform_dir/lef/$sram_master.lef
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/sg13g2.lyt
set layer_map $platform_dir/sg13g2.map
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $platform_dir/gds/$sram_master.gds
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set diode_cell sg13g2_antennanp

# keep repair off the clock gates, the bus keeper and dfrbp_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Load the slow and fast views as two corners, for repair at both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# lay the tracks on the cells' grid
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# read a setting from the environment
proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc checkpoint {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "checkpoint $::build_dir/$stage"
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Join the supply pins of every cell, new ones included, to their nets.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# The next stronger cell with the same pins, for electrical repair after routing
set stronger_cells {
  sg13g2_dlygate4sd1_1 sg13g2_buf_4
  sg13g2_dlygate4sd2_1 sg13g2_buf_4
  sg13g2_dlygate4sd3_1 sg13g2_buf_4
  sg13g2_buf_1         sg13g2_buf_2
  sg13g2_buf_2         sg13g2_buf_4
  sg13g2_buf_4         sg13g2_buf_8
  sg13g2_buf_8         sg13g2_buf_16
}
