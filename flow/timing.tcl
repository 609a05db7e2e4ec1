# ============================================================================
# timing.tcl : placed timing at the slow corner
# ============================================================================

source flow/setup.tcl
set stage_db $::env(TIMING_DB)
set tag      [file rootname [file tail $stage_db]]
load_design $stage_db
read_constraints
estimate_parasitics -placement

set summary $report_dir/${tag}_summary.rpt
set paths   $report_dir/${tag}_worst_paths.rpt
set loop    $report_dir/${tag}_round_loop.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1 >  $summary
report_tns         -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns         -min -digits 1 >> $summary
set out [open $summary a]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $out [format "standard cells             %d, %.1f um2" $cells $cell_area]
puts $out [format "utilization                %.1f%% (cells and SRAMs over the core)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out "max slew violations        [sta::max_slew_violation_count]"
puts $out "max capacitance violations [sta::max_capacitance_violation_count]"
close $out
report_check_types -max_slew -max_capacitance >> $summary

# ----------------------------------------------------------------------------
# Twenty worst setup paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock -fields {fanout capacitance slew} -digits 1 > $paths

# ----------------------------------------------------------------------------
# Round loop
# ----------------------------------------------------------------------------
# Registers are sorted by unit from their flattened names
set matcher_regs {}
set arbiter_regs {}
foreach reg [all_registers -cells] {
  set name [get_full_name $reg]
  if {[regexp {^u_im\\?\[[0-7]\\?\]\.u_matcher/} $name]} {
    lappend matcher_regs $reg
  } elseif {[regexp {^u_cm\\?\[[0-7]\\?\]\.u_link\\?\[[0-7]\\?\]\.u_arbiter/} $name]} {
    lappend arbiter_regs $reg
  }
}

set out [open $loop w]
puts $out "Matcher registers: [llength $matcher_regs], link-arbiter registers: [llength $arbiter_regs]"
close $out

report_checks -path_delay max -from $matcher_regs -to $arbiter_regs -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock -digits 1 >> $loop
report_checks -path_delay max -from $arbiter_regs -to $matcher_regs -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock -digits 1 >> $loop
report_checks -path_delay max -through [get_nets {link_avail[*]}] -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock -digits 1 >> $loop

puts [exec cat $summary]
