# ============================================================================
# release_1_2.tcl : reset-entry mends added to the release 1.1 database
# ============================================================================

set start_odb  [expr {[info exists ::env(ECO_START_ODB)] ? $::env(ECO_START_ODB) : "build/eco/layout/6_final.odb"}]
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "build/eco/layout/eco_after.spef"}]
set layout_dir [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "build/release-1.2/layout"}]
set chains_in  [expr {[info exists ::env(ECO_START_CHAINS)] ? $::env(ECO_START_CHAINS) : "build/eco/layout/scan_chains.txt"}]
set report_dir $layout_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

proc record {line} {
  set file [open $::report_dir/eco.txt a]
  puts $file $line
  close $file
  puts "eco: $line"
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics of release 1.1
# ----------------------------------------------------------------------------
set_thread_count $::env(BACKEND_THREADS)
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

read_db $start_odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDF*}
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
close [open $report_dir/eco.txt w]

# Pins of every net by instance, master and place, to find the nets that
# the ECO changes
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before_pins [net_pins]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "release_1_2: no instance $name in $::start_odb"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "release_1_2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "release_1_2: net [$net getName] has no driver"
}

# The first gate behind a net that is not a buffer
proc logic_gate {net} {
  while {1} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}

proc driver_inst {net {pattern *}} {
  set inst [logic_gate $net]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "release_1_2: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not by $pattern"
  }
  return $inst
}

# The register behind a net, through buffers and inverters. Returns the
# register's name and 1 where the net carries its Q, 0 where it carries QN.
proc source_register {net} {
  set polarity 1
  while {1} {
    set iterm  [driver $net]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [$inst getName] [expr {[[$iterm getMTerm] getName] eq "QN" ? !$polarity : $polarity}]]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      set polarity [expr {!$polarity}]
    } else {
      return [list [$inst getName] -1]
    }
  }
}

# Patterns name registers as the RTL does, with brackets escaped for matching
proc expect_source {net pattern polarity} {
  lassign [source_register $net] name found
  if {![string match $pattern [string map {\\ ""} $name]] || $found != $polarity} {
    error "release_1_2: [$net getName] carries $name with polarity $found, not $pattern with $polarity"
  }
}

# The input pin of a gate whose net comes from a register
proc input_from {inst pattern polarity} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_register [$iterm getNet]] name found
    if {[string match $pattern [string map {\\ ""} $name]] && $found == $polarity} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "release_1_2: no input of [$inst getName] comes from $pattern"
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set added_cells   {}
set added_nets    {}
set removed_cells {}

proc new_cell {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "release_1_2: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $name
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $name
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------
# The net at an input of a gate that carries a register's output with the
# given polarity, through buffers and inverters
proc register_input {inst pattern polarity} {
  return [pin_net $inst [input_from $inst $pattern $polarity]]
}

# A net that carries NET inverted, from a new inverter beside a point
proc inverted {net name x y} {
  set inverter [new_cell INVx1_ASAP7_75t_L $name $x $y]
  connect $inverter A $net
  connect $inverter Y [new_net ${name}_y]
  return [pin_net $inverter Y]
}

# The next state of a register, as its D net. The mapped flops keep the true
# next state on D and give it inverted on QN.
proc next_state {flop} {
  return [pin_net $flop D]
}

# ----------------------------------------------------------------------------
# Group-table port
# ----------------------------------------------------------------------------
# A table write reaches the macro in the first cycle of the internal reset.
# gt_we takes gt_wr_valid without the reset term. gt_ce was NOT(reset) AND
# (gt_wr_valid OR lookup) and becomes gt_wr_valid OR that term, which equals
# gt_wr_valid OR (NOT(reset) AND lookup).
for {set im 0} {$im < 8} {incr im} {
  set unit "u_im\\\[$im\\\].u_enqueue"
  set we_flop [find_inst "$unit/gt_we\$_SDFF_PP0_"]
  set ce_flop [find_inst "$unit/gt_ce\$_SDFF_PP0_"]
  set we_gate [logic_gate [next_state $we_flop]]
  set write_valid [register_input $we_gate {u_ahb_regs/gt_wr_valid$*} 1]

  # The old gate goes where it drives D alone, else an OR2 keeps its path
  set old_we [next_state $we_flop]
  if {[llength [$old_we getITerms]] == 2 && [[driver $old_we] getInst] eq $we_gate} {
    lappend removed_cells [$we_gate getName]
    connect $we_flop D $write_valid
    odb::dbInst_destroy $we_gate
    odb::dbNet_destroy $old_we
  } else {
    lassign [centre $we_flop] x y
    set we_next [new_cell OR2x2_ASAP7_75t_L eco_table_we_$im $x $y]
    connect $we_next A $write_valid
    connect $we_next B $old_we
    connect $we_next Y [new_net eco_table_we_${im}_y]
    connect $we_flop D [pin_net $we_next Y]
  }

  lassign [centre $ce_flop] x y
  set ce_next [new_cell OR2x2_ASAP7_75t_L eco_table_ce_$im $x $y]
  connect $ce_next A $write_valid
  connect $ce_next B [next_state $ce_flop]
  connect $ce_next Y [new_net eco_table_ce_${im}_y]
  connect $ce_flop D [pin_net $ce_next Y]
}

# ----------------------------------------------------------------------------
# Descriptor ready
# ----------------------------------------------------------------------------
# desc_ready also needs the sequencer's running_next, so that it is low from
# the edge at which the internal reset asserts. The region's copy of running
# has running_next on its D pin, next to the unit. A buffer there drives the
# long wire to the port flop, which on the running_next net itself broke the
# slew limit of that tree once extracted (run record eco-release-1-2).
for {set im 0} {$im < 8} {incr im} {
  set flop [find_inst "u_im\\\[$im\\\].u_enqueue/desc_ready\$_SDFF_PP0_"]
  set region_run [find_inst "u_slot_ctrl/g_region\\\[$im\\\].region_run\$_DFF_P_"]
  lassign [centre $region_run] x y
  set run_buffer [new_cell BUFx4_ASAP7_75t_L eco_run_next_$im $x $y]
  connect $run_buffer A [next_state $region_run]
  set running_next [new_net eco_run_next_${im}_y]
  connect $run_buffer Y $running_next

  lassign [centre $flop] x y
  set ready_next [new_cell AND2x2_ASAP7_75t_L eco_desc_ready_$im $x $y]
  connect $ready_next A [next_state $flop]
  connect $ready_next B $running_next
  connect $ready_next Y [new_net eco_desc_ready_${im}_y]
  connect $flop D [pin_net $ready_next Y]
}

# ----------------------------------------------------------------------------
# Schedule output reset
# ----------------------------------------------------------------------------
# The schedule output's reset becomes its region copy OR the copy's next
# state, so that its streams are cleared at the edge at which the internal
# reset asserts. The copy's QN (NOT reset) moves to AND(QN, NOT D) for every
# load but the next scan flop's SI.
set region_rst [find_inst {u_slot_ctrl/g_region\[16\].region_rst$_DFF_P_}]
set reset_n [pin_net $region_rst QN]
set reset_next [next_state $region_rst]
lassign [centre $region_rst] x y
set next_n [inverted $reset_next eco_sched_reset_next_n $x $y]
set early_n [new_cell AND2x2_ASAP7_75t_L eco_sched_reset_n $x $y]
connect $early_n A $reset_n
connect $early_n B $next_n
set sched_reset_n [new_net eco_sched_reset_n_y]
connect $early_n Y $sched_reset_n

# A load on the scan path is an SI pin, or a buffer that drives SI pins only
proc scan_path {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
    return 1
  }
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return 0
  }
  foreach load [[pin_net $inst Y] getITerms] {
    if {[$load isInputSignal] && ![scan_path $load]} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach iterm [$reset_n getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $region_rst || $inst eq $early_n || [scan_path $iterm]} {
    continue
  }
  $iterm disconnect
  $iterm connect $sched_reset_n
  incr moved
}
if {$moved == 0} {
  error "release_1_2: region 16's reset copy has no load to move"
}
record "Schedule output reset: $moved loads moved from [$reset_n getName] to [$sched_reset_n getName]"
record "Logic added: [llength $added_cells] cells, [llength $added_nets] nets; removed: [llength $removed_cells] cells ([join $removed_cells {, }])"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# No flop is added or removed, so the chains stay as release 1.1 left them
file copy -force $chains_in $layout_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Placement, repair and global routes
# ----------------------------------------------------------------------------
# Every cell of release 1.1 is locked, so that only the new cells move into
# free sites. Fill cells are taken out first and put back after routing at
# the same sites, where no new cell has come.
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers
place_new_cells

# Nets whose pins the logic changed lose their wires before global routing.
# The global router leaves a net that still has wires without a new guide,
# and the nets routed in release 1.1's own ECO carry no guide of their own, so
# on release 1.1's final database 82 changed nets (cm_blocked among them)
# reached the detailed router without guides and were not routed.
set logic_pins [net_pins]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [dict get $logic_pins $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The resizer works on the new nets alone: release 1.1's cells may not be
# resized, removed or moved. Its estimates of the new nets come from global
# routes, and every other net keeps its extracted parasitics.
#
# Release 1.0's own ECO leaves its held nets without guides, and a routing
# round that releases a held net routes it along its guides only: in the
# second attempt of run eco-offer-off the released net was left without
# wires. So every net is routed globally here with its wires set aside, and
# gets guides, and the wires go back afterwards.
set set_aside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    dict set set_aside [$net getName] $wire
    $wire detach
  }
}
global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
dict for {name wire} $set_aside {
  $wire attach [$block findNet $name]
}
unset set_aside
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Scan enable in shift mode
# ----------------------------------------------------------------------------
# The shift constraints now time scan_en, and a few scan enables next to the
# SRAMs, on late clock leaves, were short of hold at FF (min input delay 0).
# With the case analysis taken off, the func constraints give the same hold
# checks from scan_en, and every scan enable short of the hold target gets a
# delay cell, one for the short pins of each net. Setup from scan_en is timed
# in shift only, at 10 ns, so it is not judged here.
set hold_target 5.0
unset_case_analysis [get_ports scan_en]
unset_dont_use HB1xp67_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
set short_total 0

# A delay cell takes load off the net that fed its pins, so the other scan
# enables of that net arrive earlier: the search repeats until none is short
for {set search 1} {$search <= 4} {incr search} {
  set short_pins {}
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -slack_max $hold_target \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [$path_end pin]
    dict lappend short_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    record [format "Scan enable hold, search %d, at %s: %.1f ps" $search [get_full_name $pin] [expr {[$path_end slack] * 1e12}]]
  }
  if {![dict size $short_pins]} {
    break
  }
  dict for {net pins} $short_pins {
    set first [sta::sta_to_db_inst [[get_pins [lindex $pins 0]] instance]]
    lassign [centre $first] x y
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_scan_en_hold_$delay_cells -net_name eco_scan_en_hold_net_$delay_cells
    incr delay_cells
    incr short_total [llength $pins]
  }
}
set_dont_use HB1xp67_ASAP7_75t_L
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
  record [format "Scan enable hold after the delay cells, estimated: %.1f ps at %s" [expr {[$path_end slack] * 1e12}] [get_full_name [$path_end pin]]]
}
set_case_analysis 0 [get_ports scan_en]
record "Scan enable hold: $short_total pins, $delay_cells delay cells"

# The nets that the ECO left as they were may not be touched, nor the old
# cells, except those that load a changed net: the resizer cannot buffer a
# net in front of a load that it may not touch (RSZ-3006).
set changed_pins [net_pins]
set held_nets {}
set loads {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq [dict get $changed_pins $name]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    continue
  }
  foreach iterm [$net getITerms] {
    dict set loads [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![dict exists $loads [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0 -max_buffer_percent 1
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
place_new_cells

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
if {[llength $resized]} {
  error "release_1_2: the repair resized [llength $resized] cells of release 1.1: [lrange $resized 0 4]"
}

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}

# Nets whose pins changed lose their wires and are routed again
set after_pins [net_pins]
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [dict get $after_pins $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
# Held wires over the new cells would short their pins or internal shapes,
# and no check of the routing rounds sees a held wire over a cell's own
# shapes: those nets lose their wires and are routed with the changed ones
source eco/held_over_new.tcl
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set over [held_over_new $new_cells $rerouted]
foreach name $over {
  odb::dbWire_destroy [[$block findNet $name] getWire]
  lappend rerouted $name
}
record "Held nets over the new cells, routed again: [llength $over] ([join $over {, }])"

set list [open $report_dir/eco_nets.txt w]
puts $list [join $rerouted \n]
close $list
record "Placement and repair: $added cells added, [llength $rerouted] nets to route"
foreach corner {ss ff} {
  record [format "  %s, estimated: setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
record "  [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Every net to route, and every net that a routing round may release, must
# have global routes, or the detailed router leaves it without wires
source eco/check_guides.tcl
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets [$net getName]
  }
}
check_guides $signal_nets

write_db $layout_dir/6_2_eco.odb
set flag [open $layout_dir/eco_needed w]
puts $flag 1
close $flag
