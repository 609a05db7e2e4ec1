# ============================================================================
# eco.tcl : timing and electrical ECO on the routed database
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so the slack is measured in a session of its own (ECO_STEP=measure). The
# repair (ECO_STEP=repair) starts from a fresh read, the changed nets are
# routed in a session without parasitics or libraries (ECO_STEP=route), and
# the slack after the ECO is measured on the written database (ECO_STEP=after).
set step         $::env(ECO_STEP)
set backend_dir  [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set report_dir   $backend_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

set round      [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set pass       [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]

# Hold slack that the second pass restores on extracted parasitics, in ps
set hold_target 5.0
set last_round [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

# ECO_REPAIR=0 keeps the routed database as it is
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {$step ne "measure"} {
  set failing [expr {[string trim [exec cat $backend_dir/eco_needed]] && $repair}]
}

proc write_views {} {
  write_db $::backend_dir/6_final.odb
  write_def $::backend_dir/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::backend_dir/6_final.v
}

proc record {line} {
  set file [open $::report_dir/eco.txt a]
  puts $file $line
  close $file
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# On a routed database the router's first three passes run over every worker
# of the die, and each worker takes up the wiring that it finds. In run
# signoff-first one such wire of an untouched net ended on a worker edge over
# the long M2 scan-enable pin of a flop whose access points all lie beyond
# that edge, and the router stopped with DRT-1231. Every net that keeps its
# wiring is therefore held as a special net, with its shapes as special wires
# and without guides, while the changed nets are routed, and is given back
# afterwards. Its own wire is detached for the session, because the router
# removes the wires of every signal net when it writes its result.
if {$step eq "route"} {
  if {!$failing} {
    exit
  }
  set_thread_count $::env(DRT_THREADS)
  read_db $backend_dir/6_2_eco.odb
  set block [ord::get_db_block]

  # A held wire can be left shorted to a new one, since the router cannot
  # move it. The nets of a round's violations lose their wires and are routed
  # again with the changed nets in the next round (ECO_ROUND), along their
  # guides from the repair step.
  set release_file $backend_dir/eco_release.txt
  set released {}
  if {$round > 1 && [file exists $release_file]} {
    foreach name [split [string trim [exec cat $release_file]] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released $name
      }
    }
  }

  # Held wiring
  set held {}
  set held_wires {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set origin [odb::dbWirePathShape_point_get $path_shape]
          odb::dbSBox_create $special_wire $via [$origin getX] [$origin getY] STRIPE
        } else {
          # STRIPE boxes are read at their drawn ends, without the half-width
          # extension that the router adds to other special wires
          set x1 [$shape xMin]
          set y1 [$shape yMin]
          set x2 [$shape xMax]
          set y2 [$shape yMax]
          set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
          odb::dbSBox_create $special_wire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE $direction
        }
        incr boxes
      }
    }
    dict set held_wires [$net getName] [$net getWire]
    [$net getWire] detach
    $net setSpecial
    $net clearGuides
    # The router skips the pins of special nets in pin access, and a stored
    # preferred access point of such a pin stopped its write-back (DRT-0300)
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    lappend held $net
  }
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend routed [$net getName]
    }
  }
  set changed [llength $routed]
  set list [open $report_dir/eco_routed.txt w]
  puts $list [join $routed \n]
  close $list
  puts "eco: [llength $held] nets held with $boxes shapes, $changed nets to route"

  detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 42 \
    -verbose 1

  # Released wiring
  foreach net $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    [dict get $held_wires [$net getName]] attach $net
  }

  set violations 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_drc.rpt]]
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  record "Routing of the changed nets, round $round: [llength $held] nets held, [llength $released] released, $changed left to the router, $violations router violations, [llength $unrouted] nets without wires"
  if {$violations && ![llength $unrouted] && $round < $last_round} {
    set names {}
    if {[file exists $release_file]} {
      set names [split [string trim [exec cat $release_file]] \n]
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} [exec cat $report_dir/eco_drc.rpt]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
    set file [open $release_file w]
    puts $file [join $names \n]
    close $file
    puts "eco: $violations router violations, [llength $names] nets to release in round [expr {$round + 1}]"
    exit 3
  }
  if {$violations || [llength $unrouted]} {
    error "ECO routing left $violations router violations and [llength $unrouted] nets without wires ([lrange $unrouted 0 4])"
  }

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  write_views
  exit
}

# ----------------------------------------------------------------------------
# Check of the routed nets against their neighbours
# ----------------------------------------------------------------------------
# The router does not judge corner spacing against the held special wires,
# and in run signoff-closure it left two M2 corner-spacing misses to held
# nets that its own report did not show. Once every wire is back, the
# router's checker is run again in a fresh session over each routed net's
# area. Its held neighbours in a miss are released into the next round.
if {$step eq "check"} {
  if {!$failing} {
    exit
  }
  set_thread_count $::env(DRT_THREADS)
  read_db $backend_dir/6_final.odb
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] * 1}]
  set routed [split [string trim [exec cat $report_dir/eco_routed.txt]] \n]
  set release_file $backend_dir/eco_release.txt

  # Areas of the routed nets
  # The checker's memory follows the area that it is given: the whole die
  # took over 48 GB, when a rerouted scan_en net spanned it. The die is cut
  # into tiles of 40 um, and every tile that a routed wire comes within
  # 1 um of is checked with 2 um around it. A marker counts only within 1 um
  # of its tile, because the checker marks the cut ends of wires at the edge
  # of its area.
  set dbu   [$block getDbUnitsPerMicron]
  set tile  [expr {40 * $dbu}]
  set die   [$block getDieArea]
  set tiles {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        for {set column [expr {([$shape xMin] - $margin) / $tile}]} {$column <= ([$shape xMax] + $margin) / $tile} {incr column} {
          for {set row [expr {([$shape yMin] - $margin) / $tile}]} {$row <= ([$shape yMax] + $margin) / $tile} {incr row} {
            dict set tiles "$column $row" 1
          }
        }
      }
    }
  }
  set boxes {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    set x1 [expr {max($column * $tile, [$die xMin])}]
    set y1 [expr {max($row * $tile, [$die yMin])}]
    set x2 [expr {min(($column + 1) * $tile, [$die xMax])}]
    set y2 [expr {min(($row + 1) * $tile, [$die yMax])}]
    lappend boxes [list $x1 $y1 $x2 $y2]
  }

  # A miss counts where it lies between a net routed in this round and a
  # held one. The router's own report covers the routed nets among
  # themselves, and the checker also marks spacing on the main routing that
  # the sign-off accepts (five markers on one untouched net of run
  # eco-check).
  set misses 0
  set names {}
  if {[file exists $release_file]} {
    set names [split [string trim [exec cat $release_file]] \n]
  }
  set added {}
  set index 0
  set seen {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set report $report_dir/eco_check_$index.rpt
    file delete -force $report
    drt::check_drc -box [list [expr {$x1 - 2 * $margin}] [expr {$y1 - 2 * $margin}] \
                              [expr {$x2 + 2 * $margin}] [expr {$y2 + 2 * $margin}]] -output_file $report
    if {![file exists $report]} {
      error "eco check: the router's checker wrote no report for the area $box"
    }
    set text [exec cat $report]
    set markers [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $markers] / 7 != [regexp -all -line {^violation type:} $text]} {
      error "eco check: $report holds markers that could not be read"
    }
    foreach {match type sources left bottom right top} $markers {
      if {$left * $dbu < $x1 - $margin || $right * $dbu > $x2 + $margin ||
          $bottom * $dbu < $y1 - $margin || $top * $dbu > $y2 + $margin} {
        continue
      }
      if {[dict exists $seen $match]} {
        continue
      }
      dict set seen $match 1
      set nets {}
      foreach {net_match net_name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $net_name
      }
      set touched 0
      set held 0
      foreach name [lsort -unique $nets] {
        if {$name in $routed} {
          set touched 1
        } else {
          set held 1
        }
      }
      if {!$touched || !$held} {
        continue
      }
      incr misses
      puts "eco check: $type between [join $nets {, }]"
      foreach name $nets {
        if {$name ni $routed && $name ni $names} {
          lappend names $name
          lappend added $name
        }
      }
    }
    incr index
  }
  record "Check of the routed nets, round $round: [llength $routed] nets in [llength $boxes] areas, $misses misses, [llength $added] held nets to release"
  if {!$misses} {
    exit
  }
  if {[llength $added] && $round < $last_round} {
    set file [open $release_file w]
    puts $file [join $names \n]
    close $file
    puts "eco check: $misses misses, [llength $names] nets to release in round [expr {$round + 1}]"
    exit 3
  }
  error "ECO check found $misses misses at the routed nets after round $round"
}

# ----------------------------------------------------------------------------
# Libraries at SS and FF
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

set databases {measure 6_1_fill.odb repair 6_1_fill.odb after 6_final.odb}
if {$pass > 1} {
  dict set databases repair 6_final.odb
}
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

# The extraction corner is defined only where the database is not written.
# A database written after define_process_corner with jemalloc preloaded could
# not be read back (ORD-0054).
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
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
  record $title
  dict for {corner values} $figures {
    record [format "  %-4s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
      [dict get $values max] [dict get $values max_tns] [dict get $values min] [dict get $values min_tns]]
  }
}

proc record_limits {title} {
  record "$title, SS and FF: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
}

# ----------------------------------------------------------------------------
# Slack on extracted parasitics
# ----------------------------------------------------------------------------
if {$step eq "measure"} {
  extract $backend_dir/eco_before.spef
  set before [slacks]
  close [open $report_dir/eco.txt w]
  record_slacks "Before the ECO, extracted" $before
  record_limits "Before the ECO, extracted"

  # Slew and capacitance misses call for the ECO too
  set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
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

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Pins of every net by instance, master and place. A resized cell changes its
# pins' shapes in place, so the master is part of the key.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

if {$step eq "repair"} {
  if {!$failing} {
    if {$repair} {
      record "No setup, hold, slew or capacitance miss at SS or FF, the database is kept as it is"
    } else {
      record "Repair not run (ECO_REPAIR is 0), the database is kept as it is"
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

  # Port buffers
  # A port whose net holds anything but buffers gets a BUFx4 at the port, as
  # scan stitching gives the scan inputs. Unread inputs and tied outputs
  # never switch and are left alone.
  set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  set port_nets {}
  foreach bterm [expr {$pass == 1 ? [$block getBTerms] : {}}] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {![llength $cells] || [lsearch -regexp $cells {^TIE}] >= 0} {
      continue
    }
    if {[llength [lsearch -all -inline -not -regexp $cells {^(BUF|HB)}]]} {
      # insert_buffer stopped with a segmentation fault on a port net, so
      # the buffer is connected by odb as in scan stitching, ahead of the
      # global routes that the resizer estimates from
      set base [string map {\[ _ \] ""} [$bterm getName]]
      set buffer [odb::dbInst_create $block $port_buffer ${base}_buffer]
      set feed [odb::dbNet_create $block ${base}_buffered]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $feed
      }
      if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $feed
      }
      set pin [$bterm getBBox]
      set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      record "Port buffer [$buffer getName] inserted at [$bterm getName]"
    }
    lappend port_nets $net
  }
  # Global routing is run afresh for the incremental routes of the changed
  # nets. The resizer estimates the nets that it edits by placement, because
  # repair_design stopped on global routes that miss a pin of a net
  # (RSZ-0074), and every other net takes its extracted parasitics back.
  global_route -congestion_report_file $report_dir/congestion_eco_start.rpt
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $backend_dir/[expr {$pass == 1 ? "eco_before.spef" : "eco_after.spef"}]
  }
  global_route -start_incremental

  # The nets between the ports and their buffers stay as they are
  foreach net $port_nets {
    $net setDoNotTouch 1
  }

  # The margins cover a rerouted net, whose extracted slew read up to 9% above
  # its global-route estimate in run signoff-first.
  if {$pass == 1} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5 -repair_tns 100
    if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
      record "Hold repair stopped: $message"
    }
  }

  # Hold at the endpoints left short after extraction
  # The first pass's hold repair aims at estimates of the nets that it
  # changes. The scan input of chain 12 read +5.3 ps at FF there, -1.2 ps
  # once extracted and -2.8 ps in the sign-off (run signoff-release). An
  # endpoint under the hold target on extracted parasitics gets a delay cell
  # at its pin where its setup slack allows one.
  if {$pass > 1} {
    # The endpoints are listed before the first insertion, which leaves the
    # timer's paths stale (an assertion stopped the session otherwise)
    set short {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 200 \
                        -endpoint_path_count 1 -sort_by_slack] {
      set pin [$path_end pin]
      if {[$pin is_top_level_port]} {
        record "Hold at [get_full_name $pin] left as it is, an output port"
        continue
      }
      lappend short [list [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    set inserted 0
    foreach entry $short {
      lassign $entry name hold setup
      if {![string is double -strict $setup] || $setup < 60.0} {
        record "Hold at $name ($hold ps) left as it is, setup slack $setup ps"
        continue
      }
      set pin  [get_pins $name]
      set inst [sta::sta_to_db_inst [$pin instance]]
      set box  [$inst getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
      record [format "Hold at %s (%.1f ps, setup %.1f ps): HB1xp67 inserted" $name $hold $setup]
      incr inserted
    }
  }
  record_slacks "Pass $pass, after the repair, estimated on the changed nets" [slacks]
  record_limits "Pass $pass, after the repair, estimated on the changed nets"
  foreach net $port_nets {
    $net setDoNotTouch 0
  }

  # Old cells of unchanged master are locked, so that only new and resized
  # cells move
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of nets whose pins changed, moved or were resized are removed, and
  # only those nets are routed again
  set after_pins [net_pins $block]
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
  set list [open $report_dir/eco_nets.txt w]
  puts $list [join $rerouted \n]
  close $list
  record "Pass $pass, repair: $added cells added, $resized resized, [llength $rerouted] nets to route again"
  file delete -force $backend_dir/eco_release.txt

  global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
  write_db $backend_dir/6_2_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Slack after the ECO
# ----------------------------------------------------------------------------
if {$failing} {
  extract $backend_dir/eco_after.spef
  set after [slacks]
  record_slacks "Pass $pass, after the ECO, extracted" $after
  record_limits "Pass $pass, after the ECO, extracted"

  # A further pass follows where setup, slew or capacitance misses, or hold
  # stays under its target
  set short [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  dict for {corner values} $after {
    if {[dict get $values max] < 0 || [dict get $values min] < $hold_target} {
      set short 1
    }
  }
  set flag [open $backend_dir/eco_needed w]
  puts $flag $short
  close $flag
}
puts [exec cat $report_dir/eco.txt]
