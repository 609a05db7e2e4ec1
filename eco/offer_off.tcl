# ============================================================================
# offer_off.tcl : OFFER_OFF logic added to the release 1.0 database
# ============================================================================

set start_odb  [expr {[info exists ::env(ECO_START_ODB)] ? $::env(ECO_START_ODB) : "build/backend/6_final.odb"}]
set start_spef [expr {[info exists ::env(ECO_START_SPEF)] ? $::env(ECO_START_SPEF) : "build/backend/eco_after.spef"}]
set layout_dir [expr {[info exists ::env(ECO_LAYOUT)] ? $::env(ECO_LAYOUT) : "build/eco/layout"}]
set chains_in  [expr {[info exists ::env(ECO_START_CHAINS)] ? $::env(ECO_START_CHAINS) : "build/backend/scan_chains.txt"}]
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
# Libraries, database and parasitics of release 1.0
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
    error "offer_off: no instance $name in $::start_odb"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "offer_off: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "offer_off: net [$net getName] has no driver"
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
    error "offer_off: [$net getName] is driven by [$inst getName] ([[$inst getMaster] getName]), not by $pattern"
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
    error "offer_off: [$net getName] carries $name with polarity $found, not $pattern with $polarity"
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
  error "offer_off: no input of [$inst getName] comes from $pattern"
}

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set added_cells {}
set added_nets  {}

proc new_cell {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "offer_off: no master $master"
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

# The scan flop nearest to a point
proc nearest_flop {x y} {
  set best ""
  set distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $inst
    }
  }
  return $best
}

# A new scan flop joins the chain just ahead of an existing flop, on that
# flop's clock leaf and scan enable, so that the clock tree and every chain
# length but one stay as they are.
set chain_inserts {}
proc new_flop {name output_name neighbour x y} {
  set flop [new_cell SDFHx1_ASAP7_75t_L $name $x $y]
  connect $flop CLK [pin_net $neighbour CLK]
  connect $flop SE  [pin_net $neighbour SE]
  connect $flop SI  [pin_net $neighbour SI]
  set output [new_net $output_name]
  connect $flop QN $output
  connect $neighbour SI $output
  lappend ::chain_inserts [list [$neighbour getName] $name]
  return $flop
}

# ----------------------------------------------------------------------------
# CTRL.OFFER_OFF
# ----------------------------------------------------------------------------
# START's next state is AND3(not reset, AO21(CTRL write, START), OR3(data,
# not CTRL write)). OFFER_OFF gets copies of the two gates that read START
# and its write data, on bit 1, and shares the reset and the write decode.
set start_flop [find_inst {u_ahb_regs/start$_SDFFE_PP0P_}]
set start_next [driver_inst [pin_net $start_flop D] AND3*]
set start_hold ""
set start_data ""
foreach pin {A B C} {
  set gate [logic_gate [pin_net $start_next $pin]]
  set master [[$gate getMaster] getName]
  if {[string match AO21* $master]} {
    set start_hold $gate
    set hold_pin $pin
  } elseif {[string match OR3* $master]} {
    set start_data $gate
    set data_pin $pin
  } else {
    set reset_pin $pin
  }
}
if {$start_hold eq "" || $start_data eq ""} {
  error "offer_off: START's next state is not AND3 of AO21 and OR3"
}
set not_reset [pin_net $start_next $reset_pin]
expect_source $not_reset {u_slot_ctrl/g_region\[17\].region_rst*} 0
expect_source [pin_net $start_hold B] {u_ahb_regs/start$*} 1
set write_data_pin [input_from $start_data {u_ahb_regs/wdata_q\[0\]$*} 1]

lassign [centre $start_flop] x y
set ctrl_flop [new_flop {u_ahb_regs/offer_off$_SDFFE_PP0P_} eco_offer_off_qn $start_flop $x $y]
set offer_off [new_net eco_offer_off]
set inverter [new_cell INVx1_ASAP7_75t_L eco_offer_off_inv $x $y]
connect $inverter A [pin_net $ctrl_flop QN]
connect $inverter Y $offer_off

# Bit 1 of the write data
set data_bit ""
set data_flop [find_inst {u_ahb_regs/wdata_q\[1\]$_DFF_P_}]
foreach iterm [[pin_net $data_flop QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    set data_bit [pin_net $inst Y]
    break
  }
}
if {$data_bit eq ""} {
  error "offer_off: wdata_q\[1\] has no inverter at its output"
}

set hold [new_cell [[$start_hold getMaster] getName] eco_offer_off_hold $x $y]
connect $hold A1 [pin_net $start_hold A1]
connect $hold A2 [pin_net $start_hold A2]
connect $hold B  $offer_off
connect $hold Y  [new_net eco_offer_off_hold_y]

set data [new_cell [[$start_data getMaster] getName] eco_offer_off_data $x $y]
foreach pin {A B C} {
  connect $data $pin [expr {$pin eq $write_data_pin ? $data_bit : [pin_net $start_data $pin]}]
}
connect $data Y [new_net eco_offer_off_data_y]

set next [new_cell [[$start_next getMaster] getName] eco_offer_off_next $x $y]
connect $next $reset_pin $not_reset
connect $next $hold_pin  [pin_net $hold Y]
connect $next $data_pin  [pin_net $data Y]
connect $next Y [new_net eco_offer_off_next_y]
connect $ctrl_flop D [pin_net $next Y]

# ----------------------------------------------------------------------------
# Slot copy
# ----------------------------------------------------------------------------
# The register slave's slot counter already decodes "not snapshot" as
# OR3(cycle 0, not running, OR3(cycles 1 to 3)) of its own region.
set no_snapshot [pin_net [find_inst {u_ahb_regs/_4670_}] Y]
set decode [driver_inst $no_snapshot OR3*]
expect_source [pin_net $decode A] {u_slot_ctrl/g_region\[17\].region_cycle\[0\]*} 1
expect_source [pin_net $decode B] {u_slot_ctrl/g_region\[17\].region_run*} 0
set upper [driver_inst [pin_net $decode C] OR3*]
foreach {pin bit} {A 2 B 3 C 1} {
  expect_source [pin_net $upper $pin] "u_slot_ctrl/g_region\\\[17\\\].region_cycle\\\[$bit\\\]*" 1
}

# The gates on cm_blocked lie in the arbiters' band, and the slot copy is
# placed at their centre, next to a flop of that band.
set gate_points {}
for {set index 0} {$index < 64} {incr index} {
  set net [$block findNet "cm_blocked\\\[$index\\\]"]
  if {$net eq "NULL"} {
    error "offer_off: no net cm_blocked\[$index\]"
  }
  lappend gate_points [centre [[driver $net] getInst]]
}
set sum_x 0
set sum_y 0
foreach point $gate_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set x [expr {$sum_x / 64}]
set y [expr {$sum_y / 64}]
set slot_flop [new_flop {u_ahb_regs/offer_off_slot$_SDFFE_PP0P_} eco_offer_on [nearest_flop $x $y] $x $y]
set offer_on [pin_net $slot_flop QN]

set snapshot [new_cell INVx1_ASAP7_75t_L eco_offer_snapshot $x $y]
connect $snapshot A $no_snapshot
connect $snapshot Y [new_net eco_offer_snapshot_y]

set keep [new_cell NOR2x1_ASAP7_75t_L eco_offer_slot_keep $x $y]
connect $keep A [pin_net $snapshot Y]
connect $keep B $offer_on
connect $keep Y [new_net eco_offer_slot_keep_y]

set load [new_cell AO21x1_ASAP7_75t_L eco_offer_slot_load $x $y]
connect $load A1 [pin_net $snapshot Y]
connect $load A2 $offer_off
connect $load B  [pin_net $keep Y]
connect $load Y  [new_net eco_offer_slot_load_y]

set slot_next [new_cell AND2x2_ASAP7_75t_L eco_offer_slot_next $x $y]
connect $slot_next A $not_reset
connect $slot_next B [pin_net $load Y]
connect $slot_next Y [new_net eco_offer_slot_next_y]
connect $slot_flop D [pin_net $slot_next Y]

# ----------------------------------------------------------------------------
# Gates on cm_blocked and their enable
# ----------------------------------------------------------------------------
# Each gate takes the net's driver, so the arbiters keep their loads on the
# net of that name. One buffer for each CM drives its eight gates.
set buffers {}
for {set cm 0} {$cm < 8} {incr cm} {
  set sum_x 0
  set sum_y 0
  for {set im 0} {$im < 8} {incr im} {
    lassign [lindex $gate_points [expr {8 * $cm + $im}]] gx gy
    set sum_x [expr {$sum_x + $gx}]
    set sum_y [expr {$sum_y + $gy}]
  }
  set buffer [new_cell BUFx4_ASAP7_75t_L eco_offer_enable_buf_$cm [expr {$sum_x / 8}] [expr {$sum_y / 8}]]
  connect $buffer A $offer_on
  connect $buffer Y [new_net eco_offer_enable_$cm]
  lappend buffers $buffer
}

for {set index 0} {$index < 64} {incr index} {
  set net [$block findNet "cm_blocked\\\[$index\\\]"]
  set source [driver $net]
  set raw [new_net eco_cm_blocked_raw_$index]
  set from [$source getInst]
  set pin [[$source getMTerm] getName]
  $source disconnect
  [$from findITerm $pin] connect $raw
  lassign [lindex $gate_points $index] gx gy
  set gate [new_cell AND2x2_ASAP7_75t_L eco_offer_gate_$index $gx $gy]
  connect $gate A $raw
  connect $gate B [pin_net [lindex $buffers [expr {$index / 8}]] Y]
  connect $gate Y $net
}

# ----------------------------------------------------------------------------
# CTRL read-back
# ----------------------------------------------------------------------------
# Read data bit 1 was AND3(read enable, ...) with a zero for CTRL. The CTRL
# word decode (address bits 11:2 equal to 1) is taken from START's write
# decode without its apply term, and AO21 adds OFFER_OFF to bit 1.
set read_flop [find_inst {u_ahb_regs/ahb_hrdata\[1\]$_SDFF_PN0_}]
set read_next [driver_inst [pin_net $read_flop D] AND3*]
set read_enable ""
foreach pin {A B C} {
  set net [pin_net $read_next $pin]
  set gate [logic_gate $net]
  if {[string match AND2* [[$gate getMaster] getName]]} {
    if {![catch {input_from $gate {u_ahb_regs/data_write$*} 0}]} {
      set read_enable $net
    }
  }
}
if {$read_enable eq ""} {
  error "offer_off: no read enable at [$read_next getName]"
}

set write_decode [driver_inst [pin_net $start_hold A1] AND2*]
set upper_zero   [pin_net $start_hold A2]
set middle_zero  ""
set apply_term   ""
foreach pin {A B} {
  set net  [pin_net $write_decode $pin]
  set gate [logic_gate $net]
  if {[string match AND3* [[$gate getMaster] getName]]} {
    set apply_term $gate
  } else {
    set middle_zero $net
  }
}
expect_source [pin_net [driver_inst $upper_zero AND3*] A] {u_ahb_regs/data_addr\[8\]$*} 0
set address_two   [pin_net $apply_term [input_from $apply_term {u_ahb_regs/data_addr\[2\]$*} 1]]
set address_three [pin_net $apply_term [input_from $apply_term {u_ahb_regs/data_addr\[3\]$*} 0]]
input_from $apply_term {u_ahb_regs/apply$*} 1
set middle_gate [driver_inst $middle_zero AND2*]
input_from $middle_gate {u_ahb_regs/data_addr\[4\]$*} 0
input_from $middle_gate {u_ahb_regs/data_addr\[5\]$*} 0

lassign [centre $read_flop] x y
set ctrl_read [new_cell AND5x1_ASAP7_75t_L eco_offer_read_ctrl $x $y]
connect $ctrl_read A $read_enable
connect $ctrl_read B $address_two
connect $ctrl_read C $address_three
connect $ctrl_read D $middle_zero
connect $ctrl_read E $upper_zero
connect $ctrl_read Y [new_net eco_offer_read_ctrl_y]

set read_bit [new_cell AO21x1_ASAP7_75t_L eco_offer_read_bit $x $y]
connect $read_bit A1 [pin_net $ctrl_read Y]
connect $read_bit A2 $offer_off
connect $read_bit B  [pin_net $read_flop D]
connect $read_bit Y  [new_net eco_offer_read_bit_y]
connect $read_flop D [pin_net $read_bit Y]

record "Logic added: [llength $added_cells] cells, [llength $added_nets] nets; slot copy next to [lindex $chain_inserts end 0]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains {}
set header ""
foreach line [split [string trim [exec cat $chains_in]] \n] {
  if {[string match #* $line]} {
    set header $line
    continue
  }
  # Names keep their backslashes, so the line is not read as a Tcl list
  if {![regexp {^(\d+)\s+\d+\s+(\S+)$} $line match chain name]} {
    error "offer_off: unreadable line in $chains_in: $line"
  }
  dict lappend chains $chain $name
}
foreach insert $chain_inserts {
  lassign $insert neighbour name
  set found 0
  dict for {chain names} $chains {
    set index [lsearch -exact $names $neighbour]
    if {$index >= 0} {
      dict set chains $chain [linsert $names $index $name]
      set found 1
      record "Scan: $name joins chain $chain at position $index, ahead of $neighbour"
      break
    }
  }
  if {!$found} {
    error "offer_off: $neighbour is in no scan chain of $chains_in"
  }
}
set file [open $layout_dir/scan_chains.txt w]
puts $file $header
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    puts $file [format "%-3d %-6d %s" $chain $position $name]
    incr position
  }
}
close $file

# ----------------------------------------------------------------------------
# Placement, repair and global routes
# ----------------------------------------------------------------------------
# Every cell of release 1.0 is locked, so that only the new cells move into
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
# and the nets routed in release 1.0's own ECO carry no guide of their own, so
# on release 1.0's final database 82 changed nets (cm_blocked among them)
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

# The resizer works on the new nets alone: release 1.0's cells may not be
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
  error "offer_off: the repair resized [llength $resized] cells of release 1.0: [lrange $resized 0 4]"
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
