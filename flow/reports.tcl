# Checks and figures shared by the levels

# Read an SDC and fail on any object that it names and that does not exist.
proc read_checked_sdc {file} {
  tee -variable ::sdc_log [list read_sdc $file]
  set misses [regexp -all -line {^.*(not found|matches nothing).*$} $::sdc_log]
  if {$misses > 0} {
    fail "$misses objects named in $file match nothing"
  }
}

# Fail on an unconstrained endpoint, an unclocked register or a loop. Input
# ports that drive nothing are passed over, since the design does not read
# them (the two low APB address bits and the enable at the top) and the timer
# lists them once port delays refer to a clock pin.
proc check_constrained {} {
  tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  set problems 0
  set listing 0
  foreach line [split $::setup_log \n] {
    if {[regexp -nocase {unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {[regexp -nocase {unclocked|not clocked|combinational loop|no clock} $line]} {
      incr problems
      set listing 0
      continue
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      puts "unread input: $name"
      continue
    }
    incr problems
  }
  if {$problems > 0} {
    fail "timing setup is incomplete"
  }
}

# Fail on a supply pin left off its net or a grid in pieces.
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    fail "$unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[check_power_grid -net $net] != 1} {
      fail "grid of $net is not connected throughout"
    }
  }
}

# Fail on a macro that is unplaced, off the core or the manufacturing grid, or
# over another one.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      fail "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros: [llength $boxes] placed legally"
}

# Route globally and return the count of overflowing gcells. The router
# writes its congestion report only where gcells overflow.
proc global_route_overflow {congestion_file} {
  file delete -force $congestion_file
  global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $congestion_file
  if {![grt::have_routes]} {
    fail "global route left nets without routes"
  }
  set overflow 0
  if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    set overflow [regexp -all -nocase {violation type: *[a-z]* *congestion} [read $stream]]
    close $stream
  }
  return $overflow
}

# Utilization, cells, slack and congestion, to the log and to a figures file
proc report_placement_figures {design prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set wns_ns [expr {$wns * 1e9}]
  set tns_ns [expr {$tns * 1e9}]
  set hold_ns [expr {$hold * 1e9}]

  set overflow [global_route_overflow $prefix.congestion.rpt]

  set figures [dict create \
    design $design \
    utilization_pct [format %.2f $utilization] \
    cells $cells \
    cell_area_um2 [format %.0f $cell_area] \
    macro_area_um2 [format %.0f $macro_area] \
    core_area_um2 [format %.0f $core_area] \
    setup_slack_ns [format %.3f $wns_ns] \
    setup_tns_ns [format %.3f $tns_ns] \
    hold_slack_ns [format %.3f $hold_ns] \
    overflow $overflow]
  set out [open $prefix.figures w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts [format "%-16s %s" $key $value]
  }
  close $out
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard cells that count as logic: no macros, no fill
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Count the cells that hold repair added, which it names hold followed by a
# number, and their share of the logic cell area.
proc hold_cell_share {} {
  set hold_area 0.0
  set total 0.0
  set count 0
  foreach inst [logic_cells] {
    set area [cell_area $inst]
    set total [expr {$total + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  return [list $count $hold_area [expr {100.0 * $hold_area / $total}]]
}

# Cells, area and slack at both corners, to the log and a figures file.
# The caller sets the parasitics.
proc report_stage_figures {design prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells [logic_cells]
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [cell_area $inst]}]
    }
  }

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  report_clock_skew -digits 3

  set figures [dict create \
    design $design \
    cells [llength $cells] \
    cell_area_um2 [format %.0f $area] \
    utilization_pct [format %.2f [expr {100.0 * ($area + $macro_area) / $core_area}]]]
  foreach corner {slow fast} {
    dict set figures setup_slack_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]
    dict set figures setup_tns_${corner}_ns [format %.3f [total_negative_slack -max -corner $corner]]
    dict set figures hold_slack_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
    dict set figures hold_tns_${corner}_ns [format %.3f [total_negative_slack -min -corner $corner]]
  }
  lassign [hold_cell_share] count hold_area share
  dict set figures hold_cells $count
  dict set figures hold_cell_area_um2 [format %.0f $hold_area]
  dict set figures hold_cell_share_pct [format %.2f $share]
  set out [open $prefix.figures w]
  dict for {key value} $figures {
    puts $out "$key $value"
    puts [format "%-22s %s" $key $value]
  }
  close $out
}

# Count the markers in a router's violation report. A missing report fails.
proc drc_count {file} {
  if {![file exists $file]} {
    fail "the router wrote no violation report $file"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
