# ============================================================================
# cts.tcl : clock tree, SRAM clock pins and timing repair
# ============================================================================

# OpenSTA crashes when the SDC's set_load meets the supply ports in a session
# whose timing graph already exists (signal 11 in delaysInvalidFromFanin). The
# tree is therefore built with CTS_STEP=tree, and the SDC is read again for
# repair in a second session with CTS_STEP=repair.
set step         $::env(CTS_STEP)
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

if {$step eq "tree"} {
  read_db $backend_dir/3_stitch.odb
} else {
  read_db $backend_dir/4_1_tree.odb
}
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* SDF*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform estimates clock wires at 51 ohm/um, where M5 has 19, so the
# estimate follows the layer that the trunk is routed on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

if {$step eq "tree"} {
  # --------------------------------------------------------------------------
  # SRAM clock pins off the tree
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Tree
  # --------------------------------------------------------------------------
  clock_tree_synthesis \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets

  # --------------------------------------------------------------------------
  # SRAM clock pins on the register tree
  # --------------------------------------------------------------------------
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

  # --------------------------------------------------------------------------
  # Scan chains by leaf
  # --------------------------------------------------------------------------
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
    set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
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
    set feed [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

  # --------------------------------------------------------------------------
  # Port driver and root delay
  # --------------------------------------------------------------------------
  # The tree builder puts a root buffer with a single load ahead of the
  # tree's first level, at the centre of the sinks and 93 um from the clk
  # pin. That stage cost 46 ps at SS in run cts-freeze, whose latest sink was
  # at 357 ps. It is taken out, and a buffer at the pin drives the trunk in
  # its place. Port registers must see 290 to 350 ps, so more buffers are then
  # added at the pin while the earliest port register is below 290 ps and the
  # latest sink below 315 ps. Global routes added about 20 ps to these
  # placement estimates in run route-first.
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

  proc latency_range {port_registers} {
    set all {}
    set ports {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
      set latency [expr {1e12 * [dict get $corners ss]}]
      lappend all $latency
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $latency
      }
    }
    return [list [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$all]]
  }

  set clock_pin [$block findBTerm clk]
  set pin_x [[$clock_pin getBBox] xCenter]
  set pin_y [[$block getCoreArea] yMin]
  set step_y [expr {[$block getDbUnitsPerMicron] * 2}]
  lassign [latency_range $port_registers] port_low all_high
  puts [format "cts: port registers from %.1f ps, latest sink %.1f ps, before the port driver" $port_low $all_high]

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
  lassign [latency_range $port_registers] port_low all_high
  puts [format "cts: port registers from %.1f ps, latest sink %.1f ps, with the port driver" $port_low $all_high]

  set added 0
  while {$port_low < 290.0 && $all_high < 315.0 && $added < 12} {
    set location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron]}] \
                       [expr {double($pin_y + ($added + 1) * $step_y) / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[$clock_pin getNet] getName]] \
      -location $location -buffer_name clk_root_delay_$added -net_name clk_root_delay_$added
    incr added
    estimate_parasitics -placement
    lassign [latency_range $port_registers] port_low all_high
    puts [format "cts: %d root delay buffers, port registers from %.1f ps, latest sink %.1f ps" $added $port_low $all_high]
  }

  write_db $backend_dir/4_1_tree.odb
  exit
}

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
repair_design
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

detailed_placement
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
