# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_FILES)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synthesis of $top into $out_dir"
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# read the slow corner, SRAM last, and the wires of the process
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_BLOCK_LIBS) {
  read_liberty $lib
}
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# The signal-hold cell is no logic, and no register resets to one, so the
# only flop with a set pin is kept out. The platform bars the x2 reset flop.
set_dont_use {sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2}

# read the RTL, hardened blocks as boxes
set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl_files

# Keep every register by its RTL name, so that the layout can be proved
# against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# infer clock gates on the scan-enabled gate
set_clock_gating -cells sg13g2_slgcp_1

read_sdc -read_dir /opt/signoff $sdc_file

puts "synthesize"
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_cell_usage -flat > $out_dir/cells_flat.rpt
report_checks -path_count 5 > $out_dir/timing.rpt

# Write one module with the hierarchy in its names, so that scan_en can
# reach every clock gate.
write_netlist -flat -paths $out_dir/gates.v

# Inferred clock gates come with SCE tied low. Put them on scan_en, so that
# every register behind them takes the shift clock.
set netlist [open $out_dir/gates.v]
set lines [split [read $netlist] \n]
close $netlist
set in_gate 0
set rewired 0
set result {}
foreach line $lines {
  if {[regexp {^\s*sg13g2_slgcp_1\s+(\S+)\s*\(} $line -> name]} {
    set in_gate [string match {*clockgate$*} $name]
  } elseif {$in_gate && [regexp {^(\s*)\.SCE\((.*)\)(,?)\s*$} $line -> indent net comma]} {
    set line "$indent.SCE(scan_en)$comma"
    incr rewired
  } elseif {[regexp {\);\s*$} $line]} {
    set in_gate 0
  }
  lappend result $line
}
if {$rewired > 0 && ![regexp -line {^\s*input scan_en;} [join $result \n]]} {
  error "$top has clock gates to put on scan_en but no scan_en port"
}
set netlist [open $out_dir/synth.v w]
puts -nonewline $netlist [join $result \n]
close $netlist
puts "clock gates put on scan_en: $rewired"
puts "netlist $out_dir/synth.v"
