# Functional patch on a routed database

set patch_touched [dict create]
set patch_new_insts {}

# An instance under the name that synthesis gave it. The database escapes the
# brackets of some names.
proc patch_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "the layout has no instance $name"
  }
  return $inst
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Note each net whose connections change, so that its wires are laid anew.
proc touch_net {net} {
  if {[is_signal $net]} {
    dict set ::patch_touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    touch_net [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

# Escape the brackets of a flattened name as the netlist reader stores
# them, so that the extraction, the netlist and the DEF agree on the name.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc new_inst {master_name name} {
  set name [db_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    fail "an instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::patch_new_insts $inst
  return $inst
}

proc new_net {name} {
  set name [db_name $name]
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    fail "a net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  touch_net $net
  return $net
}

# The pin that a register's data cone drives: the functional input of the
# scan multiplexer that the kit update put ahead of every flop
proc data_pin {flop} {
  set mux [[ord::get_db_block] findInst "[$flop getName]_scan_mux"]
  if {$mux eq "NULL"} {
    return [$flop findITerm D]
  }

  # Hold repair may have put buffers between the multiplexer and the flop.
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq [[$mux findITerm X] getNet]} {
      return [$mux findITerm A0]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [$flop findITerm D]
}

proc scan_mux {flop} {
  set mux [[ord::get_db_block] findInst "[$flop getName]_scan_mux"]
  if {$mux eq "NULL"} {
    fail "[$flop getName] has no scan multiplexer"
  }
  return $mux
}

# Loads of a net other than diodes
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net that the logic reads for an input port: the output of the port's
# buffer, where it has one
proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no connected port $name"
  }
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match *buf* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  return $net
}

# The net of an instance's pin, made where the pin has none
proc pin_net {inst_name pin} {
  set inst [patch_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    connect_pin $iterm [new_net "[$inst getName]_[string map {[ _ ] _} $pin]"]
  }
  return [$iterm getNet]
}

# The pin in the layout that a root of the patch names
proc root_pin {kind name} {
  switch $kind {
    register {
      return [data_pin [patch_inst $name]]
    }
    gate {
      return [[patch_inst $name] findITerm GATE]
    }
    macro {
      set slash [string last / $name]
      return [[patch_inst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    }
    port {
      set driver [net_driver [[[ord::get_db_block] findBTerm $name] getNet]]
      if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
        fail "output $name has no port buffer"
      }
      return [[$driver getInst] findITerm A]
    }
  }
  fail "unknown root kind $kind"
}

# Cells that the walk may take out: plain logic, off the clock tree and the
# ports' nets
proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp $::kept_masters [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal $net] && ([$net getSigType] eq "CLOCK" || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

# The old logic behind the pins that leave their nets: every cell whose
# loads are all among those pins, other such cells and diodes
proc dead_logic {roots} {
  set root_keys [dict create]
  set stack {}
  foreach iterm $roots {
    dict set root_keys [pin_key $iterm] 1
    lappend stack [$iterm getNet]
  }

  # walk back from the pins
  set candidates [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![is_signal $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $candidates [$inst getName]] || ![removable $inst]} {
      continue
    }
    dict set candidates [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [is_signal [$input getNet]]} {
        lappend stack [$input getNet]
      }
    }
  }

  # keep every cell that something outside still reads
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      set read 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [net_loads [$output getNet]] {
          if {![dict exists $root_keys [pin_key $load]] && ![dict exists $candidates [[$load getInst] getName]]} {
            set read 1
          }
        }
      }
      if {$read} {
        dict unset candidates $name
        set changed 1
      }
    }
  }
  return [dict values $candidates]
}

# Take out a cell, then every net that it leaves with no driver and no load,
# with that net's diodes
proc remove_inst {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[is_signal [$iterm getNet]]} {
      lappend nets [$iterm getNet]
      touch_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::patch_removed_count
  foreach net [lsort -unique $nets] {
    if {[net_driver $net] eq "NULL" && ![llength [net_loads $net]] && ![llength [$net getBTerms]]} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
        incr ::patch_diodes_removed
      }
      dict unset ::patch_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
}

# The net that carries a chain on from the named net: the net itself, or
# for the output of a removed register, the output of the last register
# stitched in at it, or else what fed the removed register
proc chain_source {net_name} {
  if {![dict exists $::chain_removed $net_name]} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      fail "the chain net $net_name is gone"
    }
    return $net
  }
  set name [dict get $::chain_removed $net_name]
  if {[dict exists $::chain_new $name]} {
    return [[[lindex [dict get $::chain_new $name] end] findITerm Q] getNet]
  }
  return [chain_source [dict get $::chain_anchors $name scan_in_name]]
}

# A load of a chain: a scan multiplexer's scan input or a scan port's buffer
proc is_chain_load {iterm} {
  set inst [$iterm getInst]
  if {[string match *_scan_mux [$inst getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    return 1
  }
  set output [[$inst getMaster] findMTerm X]
  if {$output ne "NULL"} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Clock nets below a net, through buffers only
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match *buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

# The net of a buffer tree, nearest to a cell, that already feeds such a pin,
# or feeds nothing now, and has room for one more load
proc nearest_net {root_net inst pin max_fanout} {
  set best [find_nearest_net $root_net $inst $pin $max_fanout]
  if {$best eq "NULL"} {
    fail "no net below [$root_net getName] has room for [$inst getName]/$pin"
  }
  return $best
}

proc find_nearest_net {root_net inst pin max_fanout} {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach net [tree_nets $root_net] {
    set alike 0
    foreach iterm [net_loads $net] {
      if {[[$iterm getMTerm] getName] eq $pin} {
        incr alike
      }
    }
    set driver [net_driver $net]
    set loads [llength [net_loads $net]]
    if {($alike == 0 && $loads > 0) || $driver eq "NULL" || $loads >= $max_fanout} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# The given net where it has room for one more load, or else the nearest
# net of its buffer tree that has
proc net_with_room {net inst pin max_fanout {quiet 0}} {
  if {[llength [net_loads $net]] < $max_fanout} {
    return $net
  }
  set root $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $root]
    if {$driver eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {$quiet} {
    return [find_nearest_net $root $inst $pin $max_fanout]
  }
  return [nearest_net $root $inst $pin $max_fanout]
}

# The reset pin of a register without a reset, held high by a tie cell
# beside it that the next such registers share up to the fanout limit
proc tie_high_net {inst max_fanout} {
  if {[info exists ::patch_tie_net] && [llength [net_loads $::patch_tie_net]] < $max_fanout} {
    return $::patch_tie_net
  }
  set name [$inst getName]_tie
  set tie [new_inst $::fix_tie_high $name]
  $tie setLocation {*}[$inst getLocation]
  set ::patch_tie_net [new_net ${name}_high]
  connect_pin [$tie findITerm L_HI] $::patch_tie_net
  return $::patch_tie_net
}

# A net of a control signal (scan enable or reset) with room for one more
# load, as net_with_room finds it, or else the net of a buffer added beside
# the cell on the first net of that signal's tree that has room
proc control_net_with_room {net inst pin max_fanout} {
  set found [net_with_room $net $inst $pin $max_fanout 1]
  if {$found ne "NULL"} {
    return $found
  }
  set name [$inst getName]_${pin}_buffer
  set buffer [new_inst $::fix_fanout_buffer $name]
  $buffer setLocation {*}[$inst getLocation]
  connect_pin [$buffer findITerm A] [signal_net_with_room $net $max_fanout]
  set output [new_net ${name}_net]
  connect_pin [$buffer findITerm X] $output
  puts "patch: $name added, since no net of [$net getName] had room"
  return $output
}

# A net of the same signal with room for one more load: the net itself, or
# else the first net of its buffer tree that has room. Repair buffers a net
# that has none.
proc signal_net_with_room {net max_fanout} {
  foreach candidate [tree_nets $net] {
    if {[llength [net_loads $candidate]] < $max_fanout} {
      return $candidate
    }
  }
  return $net
}

# Take out the nets that the patch left without pins, with their diodes.
proc sweep_empty_nets {} {
  set block [ord::get_db_block]
  set swept 0
  foreach name [dict keys $::patch_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_driver $net] ne "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
      incr ::patch_diodes_removed
    }
    dict unset ::patch_touched $name
    odb::dbNet_destroy $net
    incr swept
  }
  puts "patch: $swept empty nets removed"
}

# Apply the patch that eco/cone_patch.py wrote.
proc apply_patch {} {
  global patch_nets patch_removed_registers patch_new_registers patch_clock_moves patch_cells patch_roots
  global patch_new_gates patch_removed_gates
  global fix_flop fix_scan_mux fanout_limit
  set block [ord::get_db_block]
  set ::patch_removed_count 0
  unset -nocomplain ::patch_tie_net
  set ::patch_diodes_removed 0

  # find what the patch reads before anything is removed
  set nets [dict create]
  foreach entry $patch_nets {
    set id [lindex $entry 0]
    switch [lindex $entry 1] {
      pin {
        dict set nets $id [pin_net [lindex $entry 2] [lindex $entry 3]]
      }
      port {
        dict set nets $id [port_signal [lindex $entry 2]]
      }
    }
  }
  set roots {}
  foreach entry $patch_roots {
    lassign $entry kind name id
    lappend roots [list [root_pin $kind $name] $id]
  }

  # the removed registers' clock, reset, scan enable and chain links
  set anchors [dict create]
  set removed_by_output [dict create]
  set removed_roots {}
  foreach name $patch_removed_registers {
    set flop [patch_inst $name]
    set mux [scan_mux $flop]
    dict set anchors $name [dict create \
      clock [[$flop findITerm CLK] getNet] \
      reset [[$flop findITerm RESET_B] getNet] \
      enable [[$mux findITerm S] getNet] \
      scan_in_name [[[$mux findITerm A1] getNet] getName] \
      location [$flop getLocation]]
    dict set removed_by_output [[[$flop findITerm Q] getNet] getName] $name
    lappend removed_roots [$mux findITerm A0]
  }

  # the old cones
  set dead [dead_logic [concat [lmap root $roots {lindex $root 0}] $removed_roots]]
  puts "patch: [llength $dead] cells of the old cones are read by nothing else"
  foreach root $roots {
    set iterm [lindex $root 0]
    touch_net [$iterm getNet]
    $iterm disconnect
  }
  foreach iterm $removed_roots {
    touch_net [$iterm getNet]
    $iterm disconnect
  }
  set ::patch_dead_names [lmap inst $dead {$inst getName}]
  foreach inst $dead {
    remove_inst $inst
  }

  # Take out the removed registers. What still reads them must be a chain.
  foreach name $patch_removed_registers {
    set flop [patch_inst $name]
    set output [[$flop findITerm Q] getNet]
    set chain_loads {}
    if {$output ne "NULL"} {
      foreach load [net_loads $output] {
        if {![is_chain_load $load]} {
          fail "$name is removed, but [pin_key $load] still reads it"
        }
        lappend chain_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
      }
    }
    dict set anchors $name chain_loads $chain_loads
    remove_inst [scan_mux $flop]
    remove_inst $flop
    puts "patch: removed register $name"
  }

  # new nets inside the cones
  foreach entry $patch_nets {
    if {[lindex $entry 1] eq "new"} {
      dict set nets [lindex $entry 0] [new_net [lindex $entry 2]]
    }
  }

  # New clock gates, each clocked and scan-enabled like the old gate that
  # its first register leaves, at that gate's place
  foreach entry $patch_new_gates {
    lassign $entry name master enable anchor
    set anchor_gate [patch_inst $anchor]
    set gate [new_inst $master $name]
    $gate setLocation {*}[$anchor_gate getLocation]
    connect_pin [$gate findITerm CLK] [net_with_room [[$anchor_gate findITerm CLK] getNet] $gate CLK $fanout_limit]
    connect_pin [$gate findITerm SCE] [control_net_with_room [[$anchor_gate findITerm SCE] getNet] $gate SCE $fanout_limit]
    connect_pin [$gate findITerm GATE] [dict get $nets $enable]
    connect_pin [$gate findITerm GCLK] [new_net ${name}_gclk]

    # Drive the registers through a clock buffer, as the tree drives those of
    # the old gates, since the gate alone is too weak for their wires.
    set buffer [new_inst $::fix_clock_buffer ${name}_buffer]
    $buffer setLocation {*}[$anchor_gate getLocation]
    connect_pin [$buffer findITerm A] [[$gate findITerm GCLK] getNet]
    connect_pin [$buffer findITerm X] [new_net ${name}_leaf]
    puts "patch: new clock gate $name, clocked as $anchor"
  }

  # New registers, each a flop behind its scan multiplexer as the kit update
  # builds them, clocked and reset like their anchor.
  set chains [dict create]
  foreach entry $patch_new_registers {
    lassign $entry name master data output anchor gate
    if {![dict exists $anchors $anchor]} {
      set flop [patch_inst $anchor]
      set mux [scan_mux $flop]
      set chain_loads {}
      foreach load [net_loads [[$flop findITerm Q] getNet]] {
        if {[is_chain_load $load]} {
          lappend chain_loads [list [[$load getInst] getName] [[$load getMTerm] getName]]
        }
      }
      dict set anchors $anchor [dict create \
        clock [[$flop findITerm CLK] getNet] \
        reset [[$flop findITerm RESET_B] getNet] \
        enable [[$mux findITerm S] getNet] \
        scan_in_name [[[$flop findITerm Q] getNet] getName] \
        location [$flop getLocation] \
        chain_loads $chain_loads]
    }
    set info [dict get $anchors $anchor]
    set flop [new_inst $fix_flop $name]
    set mux [new_inst $fix_scan_mux ${name}_scan_mux]
    set scan_data [new_net ${name}_scan_d]
    $flop setLocation {*}[dict get $info location]
    $mux setLocation {*}[dict get $info location]
    if {$gate eq ""} {
      set clock [dict get $info clock]
    } else {
      set clock [[[patch_inst $gate] findITerm GCLK] getNet]
    }
    connect_pin [$flop findITerm CLK] [net_with_room $clock $flop CLK $fanout_limit]
    if {[regexp {\$_S?DFFE?_[PN]+_$} $name]} {
      set reset [tie_high_net $flop $fanout_limit]
    } else {
      set reset [control_net_with_room [dict get $info reset] $flop RESET_B $fanout_limit]
    }
    connect_pin [$flop findITerm RESET_B] $reset
    connect_pin [$flop findITerm D] $scan_data
    connect_pin [$flop findITerm Q] [dict get $nets $output]
    connect_pin [$mux findITerm X] $scan_data
    connect_pin [$mux findITerm A0] [dict get $nets $data]
    connect_pin [$mux findITerm S] [control_net_with_room [dict get $info enable] $mux S $fanout_limit]
    dict lappend chains $anchor $flop
    puts "patch: new register $name, clocked as $anchor"
  }

  # Stitch the new registers into the chain where their anchor stands, and
  # close the chain over every removed register that anchors none. A chain
  # input that a removed register drove comes from what replaced it.
  set ::chain_anchors $anchors
  set ::chain_removed $removed_by_output
  set ::chain_new $chains
  foreach name [lsort -unique [concat $patch_removed_registers [dict keys $chains]]] {
    set previous [chain_source [dict get $anchors $name scan_in_name]]
    if {[dict exists $chains $name]} {
      foreach flop [dict get $chains $name] {
        connect_pin [[scan_mux $flop] findITerm A1] $previous
        set previous [[$flop findITerm Q] getNet]
      }
      puts "patch: [llength [dict get $chains $name]] registers stitched into the chain at $name"
    }
    foreach load [dict get $anchors $name chain_loads] {
      lassign $load inst_name pin
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      connect_pin [$inst findITerm $pin] $previous
    }
  }

  # New logic cells. Their loads on old nets keep to the fanout limit.
  set old_signals [dict create]
  foreach entry $patch_nets {
    if {[lindex $entry 1] in {pin port}} {
      dict set old_signals [lindex $entry 0] 1
    }
  }
  foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [new_inst $master $name]
    foreach {pin id} $pins {
      set net [dict get $nets $id]
      if {[dict exists $old_signals $id] && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] isInputSignal]} {
        set net [signal_net_with_room $net $fanout_limit]
      }
      connect_pin [$inst findITerm $pin] $net
    }
  }

  # the changed pins onto the new cones
  foreach root $roots {
    lassign $root iterm id
    connect_pin $iterm [dict get $nets $id]
  }

  # registers that leave their clock gate, onto the nearest leaf of their new branch
  # Free every moving clock pin first, so that a branch that one register
  # leaves has room for the next that joins it.
  foreach entry $patch_clock_moves {
    set clock_pin [[patch_inst [lindex $entry 0]] findITerm CLK]
    touch_net [$clock_pin getNet]
    $clock_pin disconnect
  }
  foreach entry $patch_clock_moves {
    lassign $entry name gate
    set flop [patch_inst $name]
    if {$gate eq ""} {
      set branch [port_clock_net]
    } else {
      set branch [[[patch_inst $gate] findITerm GCLK] getNet]
    }
    set leaf [nearest_net $branch $flop CLK $fanout_limit]
    connect_pin [$flop findITerm CLK] $leaf
    puts "patch: $name now clocked by [$leaf getName]"
  }

  # Take out the old clock gates that lost every register, with the cells
  # that only their enable read.
  foreach name $patch_removed_gates {
    set gate [patch_inst $name]
    set output [[$gate findITerm GCLK] getNet]
    set buffers {}
    if {$output ne "NULL"} {
      foreach net [tree_nets $output] {
        foreach load [net_loads $net] {
          set inst [$load getInst]
          if {![string match *buf* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
            fail "clock gate $name is removed, but [pin_key $load] still reads it"
          }
          lappend buffers $inst
        }
      }
    }
    foreach inst $buffers {
      remove_inst $inst
    }
    set enable [$gate findITerm GATE]
    set dead [dead_logic [list $enable]]
    touch_net [$enable getNet]
    $enable disconnect
    lappend ::patch_dead_names {*}[lmap inst $dead {$inst getName}]
    foreach inst $dead {
      remove_inst $inst
    }
    remove_inst $gate
    puts "patch: removed clock gate $name, [llength $buffers] buffers of its branch and [llength $dead] cells of its enable"
  }

  sweep_empty_nets
  puts "patch: [llength $::patch_new_insts] cells added, $::patch_removed_count removed, $::patch_diodes_removed diodes removed"
}

proc port_clock_net {} {
  set net [[[ord::get_db_block] findBTerm clk_core] getNet]
  return $net
}

# Take out the clock tree's buffers that the patch left without loads,
# leaves first.
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set unloaded 0
  for {set changed 1} {$changed} {} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || (![llength [net_loads $output]] && ![llength [$output getBTerms]])} {
        remove_inst $inst
        incr unloaded
        set changed 1
      }
    }
  }
  sweep_empty_nets
  puts "patch: $unloaded clock buffers without loads removed"
}

# Clock each named register from a leaf within reach of where it was
# placed: its own leaf if that is near, else the nearest leaf of its branch
# with room, else a new leaf buffer beside it on the net above the branch's
# leaves. The patch chose the leaves before placement, and a register may
# hang straight on its gate or land far from its anchor's leaf.
proc distance_to_driver {net inst} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1e18
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc is_buffer_output {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]}]
}

proc reclock_registers {names} {
  set reach [expr {$::patch_leaf_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set kept 0
  set moved 0
  set added 0
  foreach name $names {
    set flop [patch_inst $name]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    if {[is_buffer_output $net] && [distance_to_driver $net $flop] <= $reach} {
      incr kept
      continue
    }

    # the branch's root: the gate's output or the clock port's net
    set root $net
    for {set depth 0} {$depth < 32 && [is_buffer_output $root]} {incr depth} {
      set root [[[[net_driver $root] getInst] findITerm A] getNet]
    }
    touch_net $net
    $clock_pin disconnect

    # The new leaf moves the register's clock, so hold repair may buffer
    # the chain link into it and the nets that it drives.
    touch_net [[[scan_mux $flop] findITerm A1] getNet]
    touch_net [[$flop findITerm Q] getNet]

    # a leaf of the branch within reach, the patch's own leaves included
    set leaf [find_nearest_net $root $flop CLK $::fanout_limit]
    if {$leaf ne "NULL" && [distance_to_driver $leaf $flop] <= $reach} {
      connect_pin $clock_pin $leaf
      incr moved
      continue
    }

    # A new leaf buffer, fed where the branch's leaf buffers are fed, or
    # by the root of a branch that has none.
    set parent $root
    if {$leaf ne "NULL" && [is_buffer_output $leaf]} {
      set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]
    }
    set module [string range $name 0 [expr {[string last . $name] - 1}]]
    set buffer_name $module.eco_clock_leaf_[incr ::patch_clock_leaves]
    set buffer [new_inst $::fix_clock_buffer $buffer_name]
    $buffer setLocation {*}[$flop getLocation]
    connect_pin [$buffer findITerm A] $parent
    set output [new_net ${buffer_name}_net]
    $output setSigType CLOCK
    connect_pin [$buffer findITerm X] $output
    connect_pin $clock_pin $output
    incr added
  }
  puts "patch: [llength $names] registers: $kept keep their leaf, $moved take another, $added get a new leaf buffer"
}

# Put each new cell at the middle of the placed cells that it connects to,
# in a few rounds, so that cells that only meet other new cells follow them.
proc seed_locations {all_insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set placed [dict create]
  set insts {}
  foreach inst $all_insts {
    if {![$inst isPlaced]} {
      dict set placed [$inst getName] 0
      lappend insts $inst
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal $net] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [is_diode $other_inst]} {
            continue
          }
          set name [$other_inst getName]
          if {[dict exists $placed $name] && ![dict get $placed $name]} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        set x [expr {min(max($sum_x / $count, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($sum_y / $count, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $insts {
    if {![dict get $placed [$inst getName]]} {
      fail "no placed neighbour for [$inst getName]"
    }
  }
}

# Lock every placed cell other than the new ones and those matching the
# movable patterns, and return the cells locked with their old status.
proc lock_old_cells {movable} {
  set locked {}
  set new_names [dict create]
  foreach inst $::patch_new_insts {
    dict set new_names [$inst getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    set name [$inst getName]
    set free 0
    foreach pattern $movable {
      if {[string match $pattern $name]} {
        set free 1
      }
    }
    if {!$free && ![dict exists $new_names $name] && $status in {PLACED FIRM SUGGESTED}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Spread the new cells from their seeds by global placement, every other
# cell locked. Seeds alone left chains of cells that each read a sequencer
# output near the sequencer, and their paths ran there and back.
proc spread_new_cells {density} {
  set locked [lock_old_cells {}]
  global_placement -skip_initial_place -density $density
  unlock_cells $locked
}

# Legalize the new cells with every other cell locked.
proc place_new_cells {{movable {}}} {
  set locked [lock_old_cells $movable]
  detailed_placement
  unlock_cells $locked
  puts "patch: [llength $::patch_new_insts] new cells placed, [llength $locked] cells held"
}
