# ============================================================================
# eco.tcl : timing ECO on the routed database
# ============================================================================

set backend_dir  build/backend
set report_dir   $backend_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir
set_thread_count $::env(BACKEND_THREADS)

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

read_db $backend_dir/6_1_fill.odb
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
if {$failing} {
  remove_fillers

  # The resizer estimates the nets that it edits from global routes. Those
  # kept with the routed database, or read back from its guide file, stop it
  # on nets that they do not reach (RSZ-0074), so global routing is run
  # afresh. Every net then takes its extracted parasitics back.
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
  detailed_placement
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

  # The new guides no longer hold every old wire, and the router stops on
  # such nets (checkConnectivity break), so every signal and clock wire is
  # removed and the whole block is routed again along the new guides.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: wires of $rerouted nets removed"

  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose

  extract $backend_dir/eco_after.spef
  record_slacks "After the ECO, extracted" [slacks]
} else {
  puts "eco: no setup or hold violation at SS or FF, the database is kept as it is"
}
puts [exec cat $report_dir/eco.txt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
write_db $backend_dir/6_final.odb
write_def $backend_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $backend_dir/6_final.v
