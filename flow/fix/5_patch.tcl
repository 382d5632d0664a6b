# map_lane functional ECO: patch, spares and placement

source [file dirname [info script]]/../map_lane/settings.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock.tcl
source [file dirname [info script]]/../eco/kit_swap.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cones.tcl
source [file dirname [info script]]/spares.tcl

set base_dir [flow_env BASE_DIR build/$design/eco]
set patch_file [flow_env PATCH_FILE $build_dir/patch.tcl]
set banned [read_banned_cells [flow_env BANNED_CELLS $platform_dir/../banned_cells.txt]]

read_corner_libraries
read_db $base_dir/8_finish.odb
source $patch_file

set block [ord::get_db_block]
set locations [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Open the routing for changes. Fill goes, and comes back after routing.
remove_fillers
set_routing_layers -signal $bottom_layer-$patch_top_layer -clock $bottom_layer-$patch_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# copy the cones
apply_patch

# Place the new cells among the locked old ones, then the spares, so that
# the patch takes the free sites nearest to its logic first.
seed_locations $patch_new_insts
spread_new_cells $patch_density
place_new_cells $patch_movable

# Old cells of the changed modules may make room for the new ones nearby.
# Those that moved have their nets routed anew.
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    dict set locations $name [$inst getLocation]
    foreach iterm [$inst getITerms] {
      if {[is_signal [$iterm getNet]]} {
        touch_net [$iterm getNet]
      }
    }
    incr shifted
  }
}
puts "patch: $shifted old cells of the changed modules shifted to make room"
reclock_registers [concat [lmap entry $patch_new_registers {lindex $entry 0}] \
  [lmap entry $patch_clock_moves {lindex $entry 0}]]
remove_unloaded_clock_buffers
set spares [add_spares $build_dir/spares.txt]
place_new_cells
check_no_banned_cells $banned
connect_supplies

# Repair what the new cells need. Every old cell and every net that the
# patch left alone may not be touched, so repair works on the new logic and
# on the nets that it joins.
read_tree_constraints $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set patch_names [lmap inst $patch_new_insts { $inst getName }]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $patch_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}

# Cells that repair added are new as well, and their nets are new or
# touched. Repair may also take out buffers that it added itself, so the
# list of new cells is read from the block again.
set patch_new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]]} {
    continue
  }
  lappend patch_new_insts $inst
  if {[lsearch -exact $patch_names [$inst getName]] < 0} {
    puts "patch: repair added [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      touch_net [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "patch: repair resized $name to [[$inst getMaster] getName]"
  }
}
# Put back the old cells that repair shifted, off sagging rails or to make
# room for its own cells, so that the placement below moves new cells only.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    $inst setLocation {*}[dict get $locations $name]
    incr restored
  }
}
puts "patch: $restored old cells put back in place"
place_new_cells
check_no_banned_cells $banned
connect_supplies
check_placement -verbose

# Count the old cells that moved, which must be none.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    puts "patch: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  fail "$moved old cells moved"
}

# Lay the wires of every touched net anew.
set rerouted 0
foreach name [dict keys $patch_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "patch: $rerouted nets to route"

checkpoint 5_patch
set stream [open $build_dir/5_patch.nets w]
puts $stream [join [lsort [dict keys $patch_touched]] \n]
close $stream

set stream [open $build_dir/5_patch.figures w]
puts $stream "cells_added [llength $patch_new_insts]"
puts $stream "cells_removed $patch_removed_count"
puts $stream "old_cone_cells [llength $patch_dead_names]"
puts $stream "diodes_removed $patch_diodes_removed"
puts $stream "logic_cells [dict get $spares logic]"
puts $stream "spare_groups [dict get $spares groups]"
puts $stream "spare_cells [dict get $spares spares]"
puts $stream "nets_rerouted $rerouted"
close $stream
set stream [open $build_dir/5_patch.cells w]
puts $stream [join [lsort [lmap inst $patch_new_insts { $inst getName }]] \n]
close $stream
set stream [open $build_dir/5_patch.removed w]
puts $stream [join [lsort $patch_dead_names] \n]
close $stream
