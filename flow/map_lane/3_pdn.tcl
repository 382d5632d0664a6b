# map_lane power grid

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../reports.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_scan.odb

# connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the rails and the TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# join the upright Metal4 supply pins of each SRAM with Metal5 straps across it
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo [list $grid_halo $grid_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_supply_pins
checkpoint 3_pdn
