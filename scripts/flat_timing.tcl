# Flat timing across the hierarchy

source [file dirname [info script]]/../flow/kit.tcl
source [file dirname [info script]]/environment.tcl
source [file dirname [info script]]/flat_design.tcl

set step [need FLAT_STEP]
set out_dir [need FLAT_OUT]
file mkdir $out_dir

# Extraction: one level's routed DEF, in openroad, with the platform's rules.
if {$step eq "extract"} {
  set def_file [need FLAT_DEF]
  set spef_file [need FLAT_SPEF]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  if {[info exists ::env(FLAT_BLOCK_LEF)] && $::env(FLAT_BLOCK_LEF) ne ""} {
    read_lef $::env(FLAT_BLOCK_LEF)
  }
  puts "flat_timing: extracting $def_file"
  read_def $def_file
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef_file
  puts "flat_timing: wrote $spef_file"
  exit 0
}

if {$step ne "timing"} {
  puts "ERROR: FLAT_STEP is $step, not extract or timing"
  exit 2
}

# Timing: one mode and one corner a session, in sta.
set mode [need SIGNOFF_MODE]
set corner [need FLAT_CORNER]
set top_netlist [need FLAT_TOP_NETLIST]
set lane_netlist [need FLAT_LANE_NETLIST]
set top_spef [need FLAT_TOP_SPEF]
set lane_spef [need FLAT_LANE_SPEF]
set sdc_file [need FLAT_SDC]
if {$corner ni {slow fast}} {
  puts "ERROR: FLAT_CORNER is $corner, not slow or fast"
  exit 2
}

# keep the figures in a file of name and value lines
set figures [open $out_dir/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts "flat_timing: $name $value"
}

# Read the corner and both levels, each partition copy under its instance.
set lanes [read_flat_design $corner $top_netlist $lane_netlist $top_spef $lane_spef]
puts "flat_timing: $mode $corner, partitions [join $lanes { }]"

# read the constraints as after the clock tree
set sram_clock_pins [read_flat_constraints $sdc_file]
figure sram_clock_pins [llength $sram_clock_pins]

# count the drivers without parasitics
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set stream [open $out_dir/annotation.rpt]
set annotation [read $stream]
close $stream
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  figure unannotated_drivers $unannotated
} else {
  figure unannotated_drivers unknown
}

# setup and hold WNS, TNS and the worst paths of each group
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  figure ${label}_wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  figure ${label}_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $out_dir/worst_$label.rpt
}

# Paths into a partition pass its input pins, paths out of it its output
# pins, so both sets name the crossings of the boundary.
proc compare_slack {first second} {
  expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack] ? 1 : 0}
}

set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    if {[string match */clk_core $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}
figure boundary_pins [expr {[llength $lane_inputs] + [llength $lane_outputs]}]
foreach {direction pins} [list into $lane_inputs out_of $lane_outputs] {
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      figure ${label}_${direction}_lanes_ns none
    } else {
      set end [lindex [lsort -command compare_slack $ends] 0]
      figure ${label}_${direction}_lanes_ns [format %.4f [sta::time_sta_ui [$end slack]]]
      figure ${label}_${direction}_lanes_path \
        "[get_full_name [[$end path] pin]] from [get_full_name [[[$end path] start_path] pin]]"
    }
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 \
      > $out_dir/boundary_${direction}_$label.rpt
  }
}

# The clock pin of the register behind a pin, or nothing for an SRAM
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [string match RM_* [get_property $cell ref_name]]} {
    return ""
  }
  foreach clock_pin [get_pins -of_objects $cell] {
    if {[get_property $clock_pin is_register_clock]} {
      return $clock_pin
    }
  }
  return ""
}

set skew_report [open $out_dir/port_clocks.rpt w]
foreach lane $lanes {
  set lane_name [lindex [split $lane /] end]
  set registers [dict create top {} partition {}]
  set pairs {}
  foreach pin [concat $lane_inputs $lane_outputs] {
    if {![string match $lane/* [get_full_name $pin]]} {
      continue
    }
    set inward [expr {[get_property $pin direction] eq "input"}]
    foreach end [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      set start_side [expr {$inward ? "top" : "partition"}]
      set end_side [expr {$inward ? "partition" : "top"}]
      set pair {}
      foreach {side data_pin} [list $start_side [[[$end path] start_path] pin] $end_side [[$end path] pin]] {
        set clock_pin [register_clock_pin $data_pin]
        if {$clock_pin ne ""} {
          dict set registers $side [get_full_name $clock_pin] $clock_pin
          lappend pair $clock_pin
        }
      }
      if {[llength $pair] == 2} {
        lappend pairs [list [get_full_name $pin] {*}$pair]
      }
    }
  }
  # The partition's clock pin is hierarchical: time the first cell inside.
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk_core]] {
    set name [get_full_name $pin]
    if {[string match $lane/*/* $name] && [get_property $pin direction] eq "input"} {
      set time [pin_clock_arrival $pin]
      if {$time ne ""} {
        lappend entry $time
        puts $skew_report [format "%s entry %.4f %s" $lane_name $time $name]
      }
    }
  }
  if {[llength $entry]} {
    figure clock_pin_arrival_${lane_name}_ns [format %.4f [tcl::mathfunc::min {*}$entry]]
  } else {
    figure clock_pin_arrival_${lane_name}_ns unknown
  }
  dict for {side pins} $registers {
    set times {}
    dict for {name pin} $pins {
      set time [pin_clock_arrival $pin]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      puts $skew_report [format "%s %s %.4f %s" $lane_name $side $time $name]
    }
    figure port_registers_${lane_name}_${side} [llength $times]
    if {![llength $times]} {
      continue
    }
    figure port_clock_min_${lane_name}_${side}_ns [format %.4f [tcl::mathfunc::min {*}$times]]
    figure port_clock_max_${lane_name}_${side}_ns [format %.4f [tcl::mathfunc::max {*}$times]]
    figure port_clock_mean_${lane_name}_${side}_ns \
      [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # Capture minus launch clock on the worst path through each pin
  set worst ""
  foreach pair $pairs {
    lassign $pair through launch capture
    set launch_time [pin_clock_arrival $launch]
    set capture_time [pin_clock_arrival $capture]
    if {$launch_time eq "" || $capture_time eq ""} {
      continue
    }
    set skew [expr {$capture_time - $launch_time}]
    puts $skew_report [format "%s path %+.4f %s %s %s" $lane_name $skew $through \
      [get_full_name $launch] [get_full_name $capture]]
    if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
      set worst [list $skew $through]
    }
  }
  figure port_paths_${lane_name} [llength $pairs]
  if {$worst ne ""} {
    figure port_path_skew_${lane_name}_ns [format %.4f [lindex $worst 0]]
    figure port_path_skew_${lane_name}_through [lindex $worst 1]
  }
}
close $skew_report
close $figures
puts "flat_timing: wrote $out_dir"
exit 0
