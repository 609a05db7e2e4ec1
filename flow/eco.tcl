# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so the slack is measured in a session of its own (ECO_STEP=measure). The
# repair (ECO_STEP=repair) starts from a fresh read, and the changed nets are
# routed in a session without parasitics (ECO_STEP=route), because with them
# loaded the router took all 47 GB of the machine. The slack after the ECO is
# then measured on the written database (ECO_STEP=after).
set step         $::env(ECO_STEP)
set backend_dir  build/backend
set report_dir   $backend_dir/reports

# The repair is off unless ECO_REPAIR is 1. Its routing stopped twice on
# DRT-1231 at a flop's scan-enable pin beside a new hold buffer (run
# signoff-first), so the routed database goes to sign-off as it is until a
# repair routes clean.
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "1"}]
if {$step eq "route" && (!$repair || [string trim [exec cat $backend_dir/eco_needed]] == 0)} {
  exit
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir
set_thread_count [expr {$step eq "route" ? $::env(DRT_THREADS) : $::env(BACKEND_THREADS)}]

# ----------------------------------------------------------------------------
# Libraries at SS and FF
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner code} {ss SS ff FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
}

set databases {measure 6_1_fill.odb repair 6_1_fill.odb route 6_2_eco.odb after 6_final.odb}
read_db $backend_dir/[dict get $databases $step]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDF*}

# The HB delay cells, barred by the platform's *xp* pattern, serve hold repair
# at the SRAM data inputs, as in the clock tree stage
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc slacks {} {
  set figures {}
  foreach corner {ss ff} {
    foreach side {max min} {
      dict set figures $corner $side [worst_slack -$side -corner $corner]
      dict set figures $corner ${side}_tns [total_negative_slack -$side -corner $corner]
    }
  }
  return $figures
}

proc record_slacks {title figures} {
  set record [open $::report_dir/eco.txt a]
  puts $record $title
  dict for {corner values} $figures {
    puts $record [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [dict get $values max] [dict get $values max_tns] [dict get $values min] [dict get $values min_tns]]
  }
  close $record
}

# ----------------------------------------------------------------------------
# Slack on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
if {$step eq "measure"} {
  extract $backend_dir/eco_before.spef
  set before [slacks]
  close [open $report_dir/eco.txt w]
  record_slacks "Before the ECO, extracted" $before

  set failing 0
  dict for {corner values} $before {
    if {[dict get $values max] < 0 || [dict get $values min] < 0} {
      set failing 1
    }
  }
  set flag [open $backend_dir/eco_needed w]
  puts $flag $failing
  close $flag
  exit
}
set failing [expr {[string trim [exec cat $backend_dir/eco_needed]] && $repair}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Pins of every net before the repair, by instance and place
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc write_views {} {
  write_db $::backend_dir/6_final.odb
  write_def $::backend_dir/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::backend_dir/6_final.v
}

if {$step eq "repair"} {
  if {!$failing} {
    if {$repair} {
      puts "eco: no setup or hold violation at SS or FF, the database is kept as it is"
    } else {
      set record [open $report_dir/eco.txt a]
      puts $record "Repair not run (ECO_REPAIR is not 1), the database is kept as it is"
      close $record
    }
    write_views
    exit
  }
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before_pins [net_pins $block]

  # The resizer estimates the nets that it edits from global routes. Those
  # kept with the routed database stop it on nets that they do not reach
  # (RSZ-0074), so global routing is run afresh, and every net then takes its
  # extracted parasitics back.
  global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
  estimate_parasitics -global_routing
  foreach corner {ss ff} {
    read_spef -corner $corner $backend_dir/eco_before.spef
  }
  global_route -start_incremental

  repair_timing -setup -setup_margin 5 -repair_tns 100
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
  }

  # Old cells of unchanged master are locked, so that only new and resized
  # cells move, and new cells keep a site from their neighbours, whose pin
  # access the router does not recompute around them (DRT-1231)
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of nets whose pins changed or moved are removed, and only those
  # nets are routed again
  set after_pins [net_pins $block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [dict get $after_pins $name]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [llength $locked] old cells locked, wires of $rerouted changed nets removed"

  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  write_db $backend_dir/6_2_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
if {$step eq "route"} {
  if {$failing} {
    detailed_route \
      -output_drc $report_dir/eco_drc.rpt \
      -droute_end_iter 64 \
      -or_seed 42 \
      -verbose 1
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    write_views
  }
  exit
}

# ----------------------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------------------
if {$failing} {
  extract $backend_dir/eco_after.spef
  record_slacks "After the ECO, extracted" [slacks]
}
puts [exec cat $report_dir/eco.txt]
