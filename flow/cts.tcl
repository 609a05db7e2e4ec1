# ============================================================================
# cts.tcl : clock tree, SRAM clock pins and timing repair
# ============================================================================

set backend_dir  build/backend
set report_dir   $backend_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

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
  # The SRAM views are typical only, so both corners read the same file
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
}

read_db $backend_dir/3_stitch.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDF*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um, where M5 has 19, so the
# estimate follows the layer that the trunk is routed on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the 16 SRAMs on a macro tree of their own and
# clock them well ahead of their flops. Their clock pins are taken off
# before the tree is built and joined to the register tree afterwards.
set ::clock_tree_built 0
read_sdc constraints/func.sdc

set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set sram_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "cts: [dict size $sram_nets] SRAM clock pins taken off the clock net"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The RTL instantiates ICGx1, which drove its gated tree with 99 ps of slew,
# and the registers behind the write-data gate of u_im[3] came last, at
# 356.9 ps after repair (run tree-gates). The gates are sized up to ICGx4
# before the tree is built, so that the builder balances against the gate
# that stays in the layout.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates sized to ICGx4"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, driven from the net that feeds
# the leaf buffer of the nearest flop clocked from the SRAM's own clock net.
# The SRAM is then clocked at the level of its flops. Its clock pin is
# 25 fF, so it is not put on the flops' leaf net, which it would slow by
# some 45 ps.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set sinks {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend sinks [clock_root $net] [list $x $y $net]
  }
}

set index 0
dict for {name original} $sram_nets {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set leaf ""
  set nearest 0
  foreach sink [dict get $sinks $original] {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$leaf eq "" || $distance < $nearest} {
      set leaf $net
      set nearest $distance
    }
  }

  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-40s on %-20s beside leaf %s, whose nearest flop is %.1f um away" $name \
    [$net getName] [$leaf_buffer getName] [expr {$nearest / double([$block getDbUnitsPerMicron])}]]
  incr index
}

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------
# Chains were stitched by location before the tree existed, so neighbors in
# a chain often sit on different leaf nets, and the skew between those
# leaves makes the shift path a hold miss. Each chain keeps its flops and
# ports but is reordered to run through one leaf net at a time, the leaves
# taken in the order in which the chain first reached them.
set chain_count 16
set chain_file [open $backend_dir/scan_chains.txt w]
puts $chain_file "# chain position instance"
set boundaries 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set feed [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set order {}
  while {1} {
    set next ""
    foreach iterm [$feed getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend order $next
    set feed [[$next findITerm QN] getNet]
  }
  set buffer [$block findInst scan_out_buffer_$chain]

  set leaves {}
  foreach inst $order {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set reordered [concat {*}[dict values $leaves]]
  if {[regexp {u_reset_sync[./]stage1} [[lindex $reordered end] getName]]} {
    set reordered [lreplace $reordered end-1 end [lindex $reordered end] [lindex $reordered end-1]]
  }
  incr boundaries [expr {[dict size $leaves] - 1}]

  foreach inst $reordered {
    [$inst findITerm SI] disconnect
  }
  [$buffer findITerm A] disconnect
  set feed [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set position 0
  foreach inst $reordered {
    [$inst findITerm SI] connect $feed
    set feed [[$inst findITerm QN] getNet]
    puts $chain_file [format "%-3d %-6d %s" $chain $position [$inst getName]]
    incr position
  }
  [$buffer findITerm A] connect $feed
}
close $chain_file
puts "cts: scan chains reordered by leaf net, $boundaries steps between leaves"

# ----------------------------------------------------------------------------
# Port driver
# ----------------------------------------------------------------------------
# The tree builder puts a root buffer with a single load ahead of the tree's
# first level, at the centre of the sinks and 93 um from the clk pin. That
# stage cost 46 ps at SS in run cts-freeze, whose latest sink was at 357 ps.
# It is taken out, and a buffer at the pin drives the trunk in its place.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|scan_)} [get_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                    [get_fanin -to $outputs -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# Clock pin latencies at SS, all sinks and port registers apart
proc latencies {port_registers} {
  set all {}
  set ports {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set latency [expr {1e12 * [dict get $corners ss]}]
    dict set all [get_full_name $pin] $latency
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      dict set ports [get_full_name $pin] $latency
    }
  }
  return [list $all $ports]
}

proc report_latencies {title port_registers} {
  lassign [latencies $port_registers] all ports
  set all   [dict values $all]
  set ports [dict values $ports]
  puts [format "cts: %s, port registers %.1f to %.1f ps (mean %.1f), all sinks %.1f to %.1f ps" $title \
    [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
    [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

set clock_pin [$block findBTerm clk]
set pin_x [[$clock_pin getBBox] xCenter]
set pin_y [[$block getCoreArea] yMin]
report_latencies "before the port driver" $port_registers

set port_net [$clock_pin getNet]
foreach iterm [$port_net getITerms] {
  set root [$iterm getInst]
  set output [[$root findITerm Y] getNet]
  if {![regexp {^BUF} [[$root getMaster] getName]] || [llength [$output getITerms]] != 2} {
    continue
  }
  foreach load [$output getITerms] {
    if {[$load getInst] ne $root} {
      $load disconnect
      $load connect $port_net
    }
  }
  puts "cts: root buffer [$root getName] with a single load taken out"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
}
estimate_parasitics -placement

insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net [get_nets [[$clock_pin getNet] getName]] \
  -location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] \
                  [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]] \
  -buffer_name clkbuf_port -net_name clknet_port
estimate_parasitics -placement
report_latencies "with the port driver" $port_registers

# ----------------------------------------------------------------------------
# Tree legalized
# ----------------------------------------------------------------------------
# The tree builder's buffers overlap other cells until they are legalized.
# Legalizing moved the buffers, gates and flops of the tree far enough to put
# the gated registers of u_im[3] 17 ps later (349.3 to 366.3 ps at SS, run
# tree-gates), so the tree is legalized before it is adjusted below, and the
# adjustments are judged on the legalized tree.
detailed_placement
estimate_parasitics -placement
report_latencies "tree legalized" $port_registers

# ----------------------------------------------------------------------------
# Delay buffers ahead of the clock gates
# ----------------------------------------------------------------------------
# The tree builder's latency balancing puts delay buffers (delaybuf_*) into
# the tree of the clock gates, to meet the register tree as it stood before
# its root stage was taken out above. On the legalized tree of run
# signoff-closure the gated registers then came up to 49 ps after the latest
# ungated sink (366.3 against 317.6 ps, 360.4 ps extracted against the 350 ps
# limit). A delay buffer is taken out, from the root down, where the sinks
# behind it end more than 5 ps after every ungated sink, and their earliest
# stays no more than 10 ps below the earliest ungated one without its delay.
# Port registers that come too early then get branches below.
proc sinks_behind {net} {
  set names {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend names [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $names
}

proc pin_latency {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk ss]}]
}

set gated {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    foreach name [sinks_behind [[$inst findITerm GCLK] getNet]] {
      dict set gated $name 1
    }
  }
}

# Depth of each delay buffer below the root, counted in delay buffers
set delay_buffers {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set depth 0
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL"} {
    set upstream [$driver getInst]
    if {[string match delaybuf_* [$upstream getName]]} {
      incr depth
    }
    set input [$upstream findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  lappend delay_buffers [list $depth [$inst getName]]
}

set removed 0
set current 0
foreach entry [lsort -integer -index 0 $delay_buffers] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  if {!$current} {
    estimate_parasitics -placement
    lassign [latencies $port_registers] all ports
    set ungated {}
    dict for {sink latency} $all {
      if {![dict exists $gated $sink]} {
        lappend ungated $latency
      }
    }
    set ungated_earliest [tcl::mathfunc::min {*}$ungated]
    set ungated_latest   [tcl::mathfunc::max {*}$ungated]
    puts [format "cts: %d gated and %d ungated sinks, ungated %.1f to %.1f ps" [dict size $gated] [llength $ungated] \
      $ungated_earliest $ungated_latest]
    set current 1
  }
  set values {}
  foreach sink [sinks_behind [[$inst findITerm Y] getNet]] {
    if {[dict exists $all $sink]} {
      lappend values [dict get $all $sink]
    }
  }
  if {![llength $values]} {
    continue
  }
  set earliest [tcl::mathfunc::min {*}$values]
  set latest   [tcl::mathfunc::max {*}$values]
  set delay [expr {[pin_latency $name/Y] - [pin_latency $name/A]}]
  if {$latest <= $ungated_latest + 5.0 || $earliest - $delay < $ungated_earliest - 10.0} {
    puts [format "cts: delay buffer %s kept, %d sinks at %.1f to %.1f ps, %.1f ps stage" $name [llength $values] \
      $earliest $latest $delay]
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  puts [format "cts: delay buffer %s taken out, %d sinks at %.1f to %.1f ps, %.1f ps stage" $name [llength $values] \
    $earliest $latest $delay]
  incr removed
  set current 0
}
estimate_parasitics -placement
report_latencies "$removed delay buffers taken out" $port_registers

# ----------------------------------------------------------------------------
# Port register branches
# ----------------------------------------------------------------------------
# Port registers must see 290 to 350 ps at SS. Port registers of a leaf that
# come earlier than the floor get a buffer of their own on that leaf, which
# adds 30 to 40 ps, and again while any is still early. Placement estimates
# read 7.7 ps above extraction at the earliest port register in run
# signoff-first (291.5 against 283.8 ps). On the tree of that run, the floor
# of 308 ps gave port registers from 308 to 343 ps (mean 328), which aims at
# 300 to 339 ps extracted, and the latest sink stayed at 343 ps. A delay at
# the root instead moves every sink: 16 ps there put the latest at 352 ps
# (run cts-branch).
set port_floor 308.0
set branches 0
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [latencies $port_registers] all ports
  set early {}
  dict for {name latency} $ports {
    if {$latency < $port_floor} {
      set pin [get_pins $name]
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $name
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net names} $early {
    set x 0
    set y 0
    foreach name $names {
      set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
      set box [$inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $names]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins [get_pins $names] \
      -location [list [expr {double($x) / $count / [$block getDbUnitsPerMicron]}] \
                      [expr {double($y) / $count / [$block getDbUnitsPerMicron]}]] \
      -buffer_name clkbuf_port_reg_${pass}_$branches -net_name clknet_port_reg_${pass}_$branches
    incr branches
  }
  estimate_parasitics -placement
  report_latencies "pass [expr {$pass + 1}], $branches port register branches" $port_registers
}

# ----------------------------------------------------------------------------
# Clock cells held
# ----------------------------------------------------------------------------
# The branch buffers are legalized with the rest of the tree held, and every
# cell on a clock net is held in place while repair's cells are legalized
# around it.

# Cells on clock nets, traced from clk through buffers and gates
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
set clock_cells {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict set clock_cells [$inst getName] $inst
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
foreach inst [dict values $clock_cells] {
  if {![string match clkbuf_port_reg_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [dict values $clock_cells] {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_latencies "branch buffers legalized, [dict size $clock_cells] cells on clock nets" $port_registers

write_db $backend_dir/4_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets are taken again from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -corner ss > $report_dir/cts_skew_before_repair.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 10 -repair_tns 100

# The SRAM data inputs need 50 ps of hold at FF, and plain buffers left 663
# of them short (RSZ-0064). The HB delay cells, which the platform's *xp*
# pattern bars, give several buffers' delay in one cell, so hold repair may
# use them.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair stops with RSZ-0060 at its buffer limit. The stage goes on, so
# that the record and the later stages show what is left.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 15} message]} {
  puts "cts: hold repair stopped: $message"
}

foreach inst [dict values $clock_cells] {
  $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst [dict values $clock_cells] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
# Latencies are those that the port budgets use: the mean of the early and
# late arrival of the active edge at each clock pin, SRAM pins included.
set groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
  set kind [expr {[regexp {^fakeram} [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
  dict lappend groups $kind [expr {1e12 * [dict get $corners ss]}]
}

set record [open $report_dir/cts.txt w]
puts $record [format "%-12s %6s %9s %9s %9s %9s" "Sinks" "count" "min ps" "mean ps" "max ps" "skew ps"]
dict for {kind values} $groups {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $record [format "%-12s %6d %9.1f %9.1f %9.1f %9.1f" "$kind at SS" [llength $values] $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}
puts $record ""
foreach corner {ss ff} {
  puts $record [format "%-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $record
puts [exec cat $report_dir/cts.txt]

report_clock_skew -setup -corner ss > $report_dir/cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 5 > $report_dir/cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 5 > $report_dir/cts_hold.txt

write_db $backend_dir/4_cts.odb
