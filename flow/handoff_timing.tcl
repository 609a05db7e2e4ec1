# ============================================================================
# handoff_timing.tcl : timing and clock reports of one corner and mode
# ============================================================================

source flow/handoff_load.tcl
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set report_dir $handoff_dir/reports
set work_dir   $handoff_dir/timing
file mkdir $report_dir $work_dir

read_corner_libraries $corner
read_layout
read_parasitics $corner
set ::clock_tree_built 1
read_constraints $mode

# The port loads of the constraints are timed wrongly until the SPEF is read
# again after them
read_parasitics $corner

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.1f $value]
}

# Worst slack and endpoint of the paths that the arguments select
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return [list "" "no path"]
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# Interface of a port from its name (desc_data[3] is desc)
proc interface {port} {
  regexp {^([a-z]+)} [get_name $port] -> name
  return $name
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------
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
if {![llength $matcher_regs] || ![llength $arbiter_regs]} {
  error "the round loop has [llength $matcher_regs] matcher and [llength $arbiter_regs] arbiter registers"
}

set groups [list \
  "register to register"           [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "round loop, matcher to arbiter" [list -from $matcher_regs -to $arbiter_regs] \
  "round loop, arbiter to matcher" [list -from $arbiter_regs -to $matcher_regs]]

set input_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {VDD VSS}} {
    dict lappend input_ports [interface $port] $port
  }
}
set output_ports {}
foreach port [all_outputs] {
  if {[get_name $port] ni {VDD VSS}} {
    dict lappend output_ports [interface $port] $port
  }
}
dict for {name ports} $input_ports {
  lappend groups "$name inputs" [list -from $ports]
}
dict for {name ports} $output_ports {
  lappend groups "$name outputs" [list -to $ports]
}

# ----------------------------------------------------------------------------
# Budgets as written out
# ----------------------------------------------------------------------------
# The budget of each port is the -max value of its input or output delay in
# the constraints as the session holds them.
set written_sdc $work_dir/${mode}_$corner.sdc
write_sdc -no_timestamp $written_sdc
set budgets {}
set sdc_file [open $written_sdc]
while {[gets $sdc_file line] >= 0} {
  if {[regexp {^set_(input|output)_delay ([-0-9.]+) .* -max .*\[get_ports \{([^\}]+)\}\]$} $line -> direction value port]} {
    dict set budgets $port $value
  }
}
close $sdc_file
if {![dict size $budgets]} {
  error "no port budget was read back from $written_sdc"
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
set report_file $report_dir/timing_${mode}_$corner.rpt
set out [open $report_file w]
report_header $out flow/handoff_timing.tcl "Timing of gauley_sch, mode $mode, corner $corner"
puts $out "# Extracted parasitics $corner.spef, propagated clock, $constraints_dir/$mode.sdc. Times in ps."
puts $out ""

puts $out "Summary"
puts $out [format "%-8s %10s %12s %12s" Check "WNS" "TNS" "Violations"]
foreach {check side} {setup max hold min} {
  puts $out [format "%-8s %10s %12s %12d" $check [ps [worst_slack -$side]] \
    [ps [total_negative_slack -$side]] [sta::endpoint_violation_count $side]]
}
puts $out [format "%-28s %d" "Max slew violations" [sta::max_slew_violation_count]]
puts $out [format "%-28s %d" "Max capacitance violations" [sta::max_capacitance_violation_count]]
puts $out ""

puts $out "Path groups"
puts $out [format "%-32s %10s %10s  %s" Group "Setup" "Hold" "Setup endpoint"]
set group_slacks {}
foreach {name selection} $groups {
  lassign [worst max {*}$selection] setup setup_end
  lassign [worst min {*}$selection] hold hold_end
  puts $out [format "%-32s %10s %10s  %s" $name [ps $setup] [ps $hold] $setup_end]
}
puts $out ""

puts $out "Ports against budgets (worst bit of each bus)"
puts $out [format "%-16s %-4s %5s %8s %10s  %-20s %10s  %-20s %s" \
  Ports Dir Bits Budget Setup "Setup bit" Hold "Hold bit" Unconstrained]
set buses {}
foreach {direction ports} [list in [concat {*}[dict values $input_ports]] out [concat {*}[dict values $output_ports]]] {
  foreach port $ports {
    set name [get_name $port]
    regsub {\[[0-9]+\]$} $name {} bus
    dict lappend buses [list $bus $direction] $port
  }
}
set missing {}
foreach key [lsort -index 0 [dict keys $buses]] {
  lassign $key bus direction
  set ports [dict get $buses $key]
  set setup ""; set setup_bit "-"; set hold ""; set hold_bit "-"
  set free 0
  set budget_values {}
  foreach port $ports {
    set name [get_name $port]
    if {[dict exists $budgets $name]} {
      dict set budget_values [dict get $budgets $name] 1
    } else {
      lappend missing $name
    }
    set setup_slack [port_slack $port max]
    set hold_slack  [port_slack $port min]
    if {$setup_slack eq "" && $hold_slack eq ""} {
      incr free
      continue
    }
    if {$setup_slack ne "" && ($setup eq "" || $setup_slack < $setup)} {
      set setup $setup_slack
      set setup_bit $name
    }
    if {$hold_slack ne "" && ($hold eq "" || $hold_slack < $hold)} {
      set hold $hold_slack
      set hold_bit $name
    }
  }
  set bus_budget [join [lmap value [dict keys $budget_values] { format %.0f $value }] /]
  puts $out [format "%-16s %-4s %5d %8s %10s  %-20s %10s  %-20s %s" $bus $direction [llength $ports] \
    [expr {$bus_budget eq "" ? "-" : $bus_budget}] [ps $setup] $setup_bit [ps $hold] $hold_bit $free]
}
puts $out "Ports without a budget: [expr {[llength $missing] ? [join $missing { }] : {none}}]"
puts $out ""

puts $out "Worst paths"
foreach {name selection} $groups {
  foreach {check side} {setup max hold min} {
    puts $out ""
    puts $out "---- $name, $check"
    close $out
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$selection >> $report_file
    set out [open $report_file a]
  }
}
close $out
puts "handoff: wrote $report_file"

if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# The latency of a clock pin is the mean of its early and late arrival, as
# the port budgets take it.
set latency_of {}
set slew_of {}
set kinds {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
  set latency [expr {1e12 * [lindex [dict values $corners] 0]}]
  set inst [get_full_name [$pin instance]]
  dict set latency_of $inst $latency
  dict set slew_of $inst [get_property $pin slew_max]
  set kind [expr {[get_property [$pin instance] ref_name] in $sram_masters ? "SRAM clock pins" : "flops"}]
  dict lappend kinds $kind $inst
  dict lappend kinds "all sinks" $inst
}

# Port registers capture from a functional input or launch to a functional
# output. The clock, reset and scan ports are left out, because no neighbor
# budgets against them.
set port_regs {}
dict for {name ports} $input_ports {
  if {$name in {rst scan}} continue
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_regs $name [get_full_name [$pin instance]] 1
    }
  }
}
dict for {name ports} $output_ports {
  if {$name in {scan}} continue
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_regs $name [get_full_name [$pin instance]] 1
    }
  }
}

proc spread {insts} {
  global latency_of
  set values {}
  foreach inst $insts {
    if {![dict exists $latency_of $inst]} {
      error "$inst is a port register without a clock latency"
    }
    lappend values [dict get $latency_of $inst]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high]
}

set mean_arrival [mean_clock_arrival clk]
set reference_pin [lindex [at_mean_arrival clk] end]
set reference_inst [get_full_name [$reference_pin instance]]

# ----------------------------------------------------------------------------
# Clock tree cells
# ----------------------------------------------------------------------------
# The tree is walked from the clk port in the database. A buffer, an inverter
# or a clock gate passes the clock on; any other cell is a sink.
set block [ord::get_db_block]
set tree_cells {}
set dummy_count 0
set dummy_area 0.0
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    set passes [expr {[regexp {^ICG} [$master getName]] ||
                      ($lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]))}]
    if {!$passes} continue
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    set key [$master getName]
    lassign [expr {[dict exists $tree_cells $key] ? [dict get $tree_cells $key] : {0 0.0}}] count total
    dict set tree_cells $key [list [incr count] [expr {$total + $area}]]
    set driven 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        incr driven [expr {[llength [[$output getNet] getITerms]] > 1}]
      }
    }
    if {!$driven} {
      incr dummy_count
      set dummy_area [expr {$dummy_area + $area}]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set clock_file $report_dir/clock_$corner.rpt
set out [open $clock_file w]
report_header $out flow/handoff_timing.tcl "Clock tree of gauley_sch, corner $corner"
puts $out "# Extracted parasitics $corner.spef, $constraints_dir/func.sdc. The latency of a sink is the mean of its early and late arrival. Times in ps."
puts $out ""

puts $out "Insertion delay"
puts $out [format "%-24s %7s %10s %10s %10s %10s %10s" Sinks Count Earliest Mean Latest Spread "Max slew"]
set rows {}
foreach kind {flops "SRAM clock pins" "all sinks"} {
  lappend rows $kind [dict get $kinds $kind]
}
set all_ports {}
dict for {name regs} $port_regs {
  lappend rows "port registers, $name" [dict keys $regs]
  lappend all_ports {*}[dict keys $regs]
}
lappend rows "port registers, all" [lsort -unique $all_ports]
foreach {label insts} $rows {
  lassign [spread $insts] count low mean high
  set slew [tcl::mathfunc::max {*}[lmap inst $insts { dict get $slew_of $inst }]]
  puts $out [format "%-24s %7d %10.1f %10.1f %10.1f %10.1f %10.1f" $label $count $low $mean $high [expr {$high - $low}] $slew]
}
puts $out ""
puts $out [format "%-40s %10.1f" "Mean arrival for the port budgets" $mean_arrival]
puts $out [format "%-40s %10.1f  (%s)" "Budget reference register" [dict get $latency_of $reference_inst] [get_full_name $reference_pin]]
lassign [spread [dict get $kinds "all sinks"]] count low mean high
puts $out [format "%-40s %10.1f" "Skew over every sink" [expr {$high - $low}]]
puts $out ""

puts $out "Clock tree cells"
puts $out [format "%-28s %7s %12s" Cell Count "Area um2"]
set total_count 0
set total_area 0.0
foreach master [lsort [dict keys $tree_cells]] {
  lassign [dict get $tree_cells $master] count area
  puts $out [format "%-28s %7d %12.2f" $master $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts $out [format "%-28s %7d %12.2f" Total $total_count $total_area]
puts $out [format "%-28s %7d %12.2f" "Of which dummy loads" $dummy_count $dummy_area]
puts $out "Dummy loads are the cells that the tree builder adds to balance a leaf net, with no load of their own."
close $out
puts "handoff: wrote $clock_file"

# ----------------------------------------------------------------------------
# Insertion-delay figures
# ----------------------------------------------------------------------------
set csv [open $work_dir/insertion_$corner.csv w]
dict for {name regs} $port_regs {
  lassign [spread [dict keys $regs]] count low mean high
  puts $csv [join [list $handoff_run $corner $name $count [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f $mean_arrival]] ,]
}
close $csv
