# map_lane floorplan

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# measure the cells, each flop at the size of its scan twin
set db_lib [[ord::get_db] findLib sg13g2_stdcell]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set scan_twin [$db_lib findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# derive the outline
set placed_area [expr {$cell_area * (1 + $placement_growth)}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "outline: cells %.0f um2 (%.0f placed), SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $placed_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
make_kit_tracks

# find each SRAM by its role
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  fail "expected 4 SRAMs, found [llength $srams]"
}
set role_inst [dict create]
foreach {role pattern orient} $sram_roles {
  set matches {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "SRAM role $role ($pattern) matches [llength $matches] instances"
  }
  dict set role_inst $role [lindex $matches 0]
}

# stack the SRAMs on the east edge in two facing pairs, the middle two one gap apart
set core [[ord::get_db_block] getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set band_total [expr {$core_height - 4 * $sram_height - $south_strip - $sram_pair_gap}]
set drop_band [expr {$row_height * round($drop_band_share * $band_total / $row_height)}]
set add_band [expr {$band_total - $drop_band}]
set sram_x [expr {$core_urx - $sram_width}]
set sram_y [dict create \
  drop_context [expr {$core_ury - $sram_height}] \
  drop_store   [expr {$core_ury - 2 * $sram_height - $drop_band}] \
  add_context  [expr {$core_ury - 3 * $sram_height - $drop_band - $sram_pair_gap}] \
  add_store    [expr {$core_ury - 4 * $sram_height - $drop_band - $add_band - $sram_pair_gap}]]
foreach {role pattern orient} $sram_roles {
  set inst [dict get $role_inst $role]
  set y [dict get $sram_y $role]
  $inst setOrient $orient
  $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "SRAM %-12s %-28s %s at (%.2f, %.2f)" $role [$inst getName] $orient $sram_x $y]
}
puts [format "bands: west column %.2f um, drop %.2f um, add %.2f um, south strip %.2f um" \
  [expr {$sram_x - $core_llx}] $drop_band $add_band $south_strip]

# keep cells out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# place the lane inputs on the north edge over the west column, where the top expects them
set x [expr {$core_llx + $lane_in_start}]
foreach port [lsort -dictionary [lmap p [get_ports lane_in_*] {get_name $p}]] {
  set track_x [expr {$site_width * round($x / $site_width)}]
  place_pin -pin_name $port -layer $pin_layer -location [list $track_x $die_height] \
    -pin_size {0.4 1.0} -force_to_die_boundary
  set x [expr {$x + $lane_in_pitch}]
}

# place every other port on the south edge, by group
set grouped [dict create]
foreach port [lmap p [get_ports *] {get_name $p}] {
  if {[string match lane_in_* $port]} {
    continue
  }
  set bus [regsub {\[[0-9]+\]$} $port {}]
  set placed 0
  foreach {pattern from to} $south_groups {
    if {[string match $pattern $bus]} {
      dict lappend grouped "$from $to" $port
      set placed 1
      break
    }
  }
  if {!$placed} {
    fail "port $port has no south-edge group"
  }
}
dict for {range ports} $grouped {
  lassign $range from to
  set region [format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]]
  set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 0.96 \
  -exclude left:* -exclude right:* -exclude top:*

# The kit's cells carry their own well ties, so no tap cells are placed.

checkpoint 1_floorplan
