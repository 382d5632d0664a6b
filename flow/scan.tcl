# Scan flops and chains

# The database cannot swap masters whose pins differ, so each flop is rebuilt
# as its scan twin with the same name and nets.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp} $name]} {
      continue
    }
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp]]
    if {$twin eq "NULL"} {
      fail "$name has no scan twin"
    }
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${inst_name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
  }
  puts "scan: $swapped flops replaced by scan flops"

  # check that no plain flop is left
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      puts "plain flop left: [$inst getName] ([[$inst getMaster] getName])"
      incr plain
    }
  }
  if {$plain > 0} {
    fail "$plain flops have no scan version"
  }
}

# Follow a clock net back through buffers and clock gates to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set upstream ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
        break
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net $upstream
  }
  return ""
}

# Take a port's net off its old driver, and remove that driver and any tie
# cell behind it once they drive nothing.
proc free_port_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input_net $inputs {
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match *tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch the scan flops of one clock domain into chains that follow a
# serpentine through horizontal strips, then cut it into balanced pieces.
proc stitch_scan_chains {clock chain_ports strip_height avoid_last buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      fail "no clock port found behind [$inst getName]"
    }
    if {$root ne $clock} {
      continue
    }
    set x [$inst getLocation]
    set strip [expr {[lindex $x 1] / int($strip_height * $dbu)}]
    set key [expr {$strip % 2 ? -[lindex $x 0] : [lindex $x 0]}]
    lappend flops [list $strip $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -decreasing -index 0 $flops]
  set count [llength $flops]
  set chains [llength $chain_ports]
  puts "scan: $count flops on $clock into $chains chains"

  set start 0
  set index 0
  foreach ports $chain_ports {
    lassign $ports scan_in scan_out
    set length [expr {($count - $start) / ($chains - $index)}]
    set chain [lmap flop [lrange $flops $start [expr {$start + $length - 1}]] {lindex $flop 2}]

    # end the chain on a flop that is no synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set swap $last} {$swap >= 0} {incr swap -1} {
      if {![string match $avoid_last [[lindex $chain $swap] getName]]} {
        break
      }
    }
    if {$swap < 0} {
      fail "chain $scan_out holds only synchronizer first stages"
    }
    set tail [lindex $chain $swap]
    lset chain $swap [lindex $chain $last]
    lset chain $last $tail

    # connect scan_in to the head
    set in_term [$block findBTerm $scan_in]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $scan_in]
      $in_term connect $in_net
    }
    [[lindex $chain 0] findITerm SCD] connect $in_net

    # connect each Q to the next SCD
    for {set k 1} {$k < [llength $chain]} {incr k} {
      set previous [lindex $chain [expr {$k - 1}]]
      set net [output_net [$previous findITerm Q] "[$previous getName]_scan_q"]
      [[lindex $chain $k] findITerm SCD] connect $net
    }

    # Drive scan_out from the tail through a buffer. Its name keeps no
    # brackets, which parasitics files would not match to the netlist.
    set out_term [$block findBTerm $scan_out]
    set out_net [$out_term getNet]
    free_port_net $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [regsub -all {[][]} $scan_out _]buffer]
    [$buffer findITerm A] connect [output_net [$tail findITerm Q] "[$tail getName]_scan_q"]
    [$buffer findITerm X] connect $out_net
    lassign [$tail getLocation] tail_x tail_y
    $buffer setLocation $tail_x $tail_y
    $buffer setPlacementStatus PLACED

    puts "scan: $scan_in -> $scan_out, [llength $chain] flops, last [$tail getName]"
    incr start $length
    incr index
  }
}
