# asarum_map floorplan

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $lane_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

# find the partitions, west to east by lane number
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] {lindex $entry 1}]
if {[llength $lanes] != 4} {
  fail "expected 4 partitions, found [llength $lanes]"
}
set lane_db [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane_db getWidth]]
set lane_height [um [$lane_db getHeight]]

# derive the outline from the partitions, the channels and the bands
set gap [snap $lane_gap $site_width]
set side [snap $side_margin $site_width]
set band [snap $south_band $row_height]
set strip [snap $north_strip $row_height]
set core_width [expr {2 * $side + 4 * $lane_width + 3 * $gap}]
set core_height [expr {$band + $lane_height + $strip}]
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
puts [format "outline: partitions %.2f x %.2f um, channels %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $lane_width $lane_height $gap $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
    [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
make_kit_tracks

# place the partitions in a row, all R0
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$die_margin_x + $core_width}]
set core_ury [expr {$die_margin_y + $core_height}]
set lane_y [expr {$core_lly + $band}]
set lane_x {}
set index 0
foreach inst $lanes {
  set x [expr {$core_llx + $side + $index * ($lane_width + $gap)}]
  lappend lane_x $x
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $lane_y]
  $inst setPlacementStatus FIRM
  puts [format "partition %s at (%.2f, %.2f)" [$inst getName] $x $lane_y]
  incr index
}

# measure the lane_out pin span of the partition, in its own coordinates
set lane_out_min 1e9
set lane_out_max -1e9
foreach mterm [$lane_db getMTerms] {
  if {[string match lane_out_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set lane_out_min [expr {min($lane_out_min, [um [$box xMin]])}]
    set lane_out_max [expr {max($lane_out_max, [um [$box xMax]])}]
  }
}

# place the counter SRAMs on the south edge, pins north, under the channel of their lanes
set sram_db [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram_db getWidth]]
set sram_shadows {}
foreach {role pattern pair} $counter_roles {
  set matches {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_db && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    fail "SRAM role $role ($pattern) matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  lassign $pair west_lane east_lane
  set channel [expr {([lindex $lane_x $west_lane] + $lane_width + [lindex $lane_x $east_lane]) / 2}]
  set x [snap [expr {$channel - $sram_width / 2}] $site_width]
  $inst setOrient MX
  $inst setLocation [dbu $x] [dbu $core_lly]
  $inst setPlacementStatus FIRM
  lappend sram_shadows [list [expr {$x - $macro_halo}] [expr {$x + $sram_width + $macro_halo}]]
  puts [format "SRAM %s %s MX at (%.2f, %.2f)" $role [$inst getName] $x $core_lly]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# fence the lane input registers into the north strip and the rest into the south band
set lane_top [expr {$lane_y + $lane_height}]
set fences [list \
  north_strip [list $core_llx $lane_top $core_urx $core_ury] \
  south_band  [list $core_llx $core_lly $core_urx $lane_y]]
foreach {name box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group($name) [odb::dbGroup_create $region $name]
}
set members(north_strip) 0
set members(south_band) 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [expr {[string match $north_strip_cells [$inst getName]] ? "north_strip" : "south_band"}]
  $group($name) addInst $inst
  incr members($name)
}
puts "fences: north strip $members(north_strip) cells, south band $members(south_band) cells"

# place sdh_in straight above each partition's lane_in pins
set assigned [dict create]
foreach port [lmap p [get_ports sdh_in_*] {get_name $p}] {
  if {![regexp {^sdh_in_([a-z0-9]+)(\[([0-9]+)\])?$} $port -> field - bit]} {
    fail "cannot read lane input $port"
  }
  if {$bit eq ""} {
    set bit 0
  }
  set width [llength [get_ports sdh_in_$field*]]
  set per_lane [expr {max(1, $width / 4)}]
  set lane [expr {$bit / $per_lane}]
  set lane_pin lane_in_$field
  if {$per_lane > 1} {
    append lane_pin "\[[expr {$bit % $per_lane}]\]"
  }
  set iterm [[lindex $lanes $lane] findITerm $lane_pin]
  if {$iterm eq "NULL"} {
    fail "partition has no pin $lane_pin for $port"
  }
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $port -layer $pin_layer -location [list $x $die_height] \
    -pin_size {0.4 1.0} -force_to_die_boundary
  dict set assigned $port north
}

# group sdh_out by lane
set lane_groups [dict create]
foreach port [lmap p [get_ports sdh_out_*] {get_name $p}] {
  regexp {^sdh_out_([a-z0-9]+)(\[([0-9]+)\])?$} $port -> field - bit
  if {$bit eq ""} {
    set bit 0
  }
  set width [llength [get_ports sdh_out_$field*]]
  set lane [expr {$bit / max(1, $width / 4)}]
  dict lappend lane_groups $lane $port
  dict set assigned $port south
}
# A counter SRAM covers the south edge below it, so a lane's sdh_out pins
# move out of its shadow, to the side nearer their partition's centre.
dict for {lane ports} $lane_groups {
  set from [expr {[lindex $lane_x $lane] + $lane_out_min - $lane_out_margin}]
  set to [expr {[lindex $lane_x $lane] + $lane_out_max + $lane_out_margin}]
  set centre [expr {[lindex $lane_x $lane] + $lane_width / 2}]
  foreach shadow $sram_shadows {
    lassign $shadow west east
    if {$from < $east && $to > $west} {
      set span [expr {$to - $from}]
      if {$centre > ($west + $east) / 2} {
        set from $east
        set to [expr {$east + $span}]
      } else {
        set to $west
        set from [expr {$west - $span}]
      }
    }
  }
  puts [format "sdh_out of lane %d at %.2f to %.2f um" $lane $from $to]
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.2f-%.2f" $from $to]
}

# put clock, reset and test at the south centre
set centre_ports {}
foreach pattern $centre_pins {
  foreach port [lmap p [get_ports $pattern] {get_name $p}] {
    lappend centre_ports $port
    dict set assigned $port south
  }
}
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $centre_ports -region [format "bottom:%.2f-%.2f" \
  [expr {$middle - $centre_width / 2}] [expr {$middle + $centre_width / 2}]]

# put the tributary buses west and APB east, beside the south band
set side_groups [list trib_* left {apb_* pclk presetn} right]
foreach {patterns edge} $side_groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [lmap p [get_ports $pattern] {get_name $p}] {
      lappend ports $port
      dict set assigned $port $edge
    }
  }
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $core_lly $lane_y]
}

foreach port [lmap p [get_ports *] {get_name $p}] {
  if {![dict exists $assigned $port]} {
    fail "port $port has no edge"
  }
}
place_pins -hor_layers $side_pin_layer -ver_layers $pin_layer -min_distance 0.96 \
  -exclude top:*

checkpoint 1_floorplan
