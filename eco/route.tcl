# ============================================================================
# route.tcl : routing of the changed nets of release 1.1, in rounds
# ============================================================================
# The steps of release 1.0's own ECO (flow/eco.tcl, ECO_STEP route and
# check), which stay as they are for make signoff, with one change: a miss
# between a routed net and a held one is mended on the routed side where it
# can be. Release 1.0's rounds give the held net of each miss back to the
# router, and every such net counts as rerouted: in the third attempt of
# this ECO (run record eco-offer-off) 28 held nets were released on top of
# the 171 changed ones, and the sign-off counted 197 rerouted nets against
# the goal of 190.
#
# The router does not judge corner spacing and the end-of-line rules against
# the held special wires, and most misses of that run (M2 corner spacing
# between a new cm_blocked net and an arbiter net beside the link arbiter's
# pin) lay where the routed net's wire or via landing came too close to a
# held wire. The check therefore puts a keep-out, an obstruction on the
# miss's layer over the gap grown by KEEPOUT_GROW, into the next round. The
# keep-out overlaps the routed shape, so the router moves it away, to another
# access point or track, and the held net keeps its wire. Keep-outs exist
# only in the routing session: they are destroyed before the database is
# written. A held net is still released where a keep-out could take a pin
# (on M1, or over a pin with shapes on the miss's layer), where the gap lies
# within a keep-out of an earlier round, and for the router's own violations.
#
#   ECO_STEP=route  route the changed nets, held nets as special wires
#   ECO_STEP=check  judge the routed nets against their held neighbours;
#                   exit 3 asks for another round
set step        $::env(ECO_STEP)
set backend_dir $::env(BACKEND_DIR)
set report_dir  $backend_dir/reports
file mkdir $report_dir
set round       [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round  [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set failing     [string trim [exec cat $backend_dir/eco_needed]]

set release_file $backend_dir/eco_release.txt
set keepout_file $backend_dir/eco_keepout.txt
set router_file  $report_dir/eco_drc.rpt

# Growth of a gap into its keep-out, in um: enough to overlap the routed
# shape that makes the gap, small against an M1 pin's length (65 nm and
# more), so that the pin keeps other access points
set keepout_grow 0.010

proc record {line} {
  set file [open $::report_dir/eco.txt a]
  puts $file $line
  close $file
}

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  return [split [string trim [exec cat $file]] \n]
}

proc write_views {} {
  write_db $::backend_dir/6_final.odb
  write_def $::backend_dir/6_final.def
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::backend_dir/6_final.v
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
# Every net that keeps its wiring is held as a special net, with its shapes
# as special wires and without guides, while the changed nets are routed,
# and is given back afterwards (flow/eco.tcl gives the reasons).
if {$step eq "route"} {
  if {!$failing} {
    exit
  }
  set_thread_count $::env(DRT_THREADS)
  read_db $backend_dir/6_2_eco.odb
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]

  # Held nets released by earlier rounds lose their wires and are routed
  # along their guides from the logic step
  set released {}
  foreach name [read_lines $release_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: released net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend released $name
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

  # Keep-outs of earlier rounds
  set keepouts {}
  foreach line [read_lines $keepout_file] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco route: keep-out on unknown layer $layer_name"
    }
    lappend keepouts [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  puts "eco: [llength $held] nets held with $boxes shapes, $changed nets to route, [llength $keepouts] keep-outs"

  # The router's last iterations ran one violation against a held wire
  # through 50 rounds of its stubborn tiles in the third attempt (run record
  # eco-offer-off); the check mends such a violation in the next round.
  file delete -force $router_file
  detailed_route \
    -output_drc $router_file \
    -droute_end_iter 24 \
    -or_seed 42 \
    -verbose 1

  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }

  # Released wiring
  foreach net $held {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    [dict get $held_wires [$net getName]] attach $net
  }

  set violations 0
  if {[file exists $router_file]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $router_file]]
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
  record "Routing of the changed nets, round $round: [llength $held] nets held, [llength $released] released, [llength $keepouts] keep-outs, $changed left to the router, $violations router violations, [llength $unrouted] nets without wires"
  if {[llength $unrouted]} {
    error "ECO routing left [llength $unrouted] nets without wires ([lrange $unrouted 0 4])"
  }

  # The views are written with the router's violations too: the check step
  # judges them with its own misses
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  write_views
  exit
}

# ----------------------------------------------------------------------------
# Check of the routed nets against their neighbours
# ----------------------------------------------------------------------------
# Once every wire is back, the router's checker is run again in a fresh
# session over each routed net's area, as in flow/eco.tcl. A miss between a
# routed net and a held one becomes a keep-out of the next round, or
# releases the held net (see the head of this file). The router's own
# violations from the route step are judged the same way, except that they
# always release the held net, since the router saw the held wire there.
if {$step eq "check"} {
  if {!$failing} {
    exit
  }
  set_thread_count $::env(DRT_THREADS)
  read_db $backend_dir/6_final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set margin $dbu
  set grow  [expr {round($keepout_grow * $dbu)}]
  set routed [read_lines $report_dir/eco_routed.txt]
  set routed_set {}
  foreach name $routed {
    dict set routed_set $name 1
  }

  # Areas of the routed nets: tiles of 40 um that a routed wire comes within
  # 1 um of, each checked with 2 um around it (flow/eco.tcl gives the
  # reasons)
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
  set areas {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key column row
    set x1 [expr {max($column * $tile, [$die xMin])}]
    set y1 [expr {max($row * $tile, [$die yMin])}]
    set x2 [expr {min(($column + 1) * $tile, [$die xMax])}]
    set y2 [expr {min(($row + 1) * $tile, [$die yMax])}]
    lappend areas [list $x1 $y1 $x2 $y2]
  }

  # Markers of a report: type, nets, layer and box in database units
  set marker_pattern {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  proc read_markers {report} {
    set text [exec cat $report]
    set found [regexp -all -inline -line $::marker_pattern $text]
    if {[llength $found] / 8 != [regexp -all -line {^violation type:} $text]} {
      error "eco check: $report holds markers that could not be read"
    }
    set markers {}
    foreach {match type sources left bottom right top layer} $found {
      set nets {}
      foreach {net_match net_name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $net_name
      }
      lappend markers [list $match $type [lsort -unique $nets] $layer \
        [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
        [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]]
    }
    return $markers
  }

  # Pins of the routed nets by layer, for the keep-outs to spare: the box of
  # each pin on every layer where its master has shapes of it
  set pins {}
  foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
          }
        }
      }
      foreach layer $layers {
        dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  proc overlaps {box boxes} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
      lassign $other ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
        return 1
      }
    }
    return 0
  }

  set names [read_lines $release_file]
  set keepouts [read_lines $keepout_file]
  set keepout_boxes {}
  foreach line $keepouts {
    lassign $line layer x1 y1 x2 y2
    dict lappend keepout_boxes $layer [list $x1 $y1 $x2 $y2]
  }
  set new_boxes {}
  set added_releases {}
  set added_keepouts 0
  set misses 0

  # A miss between routed nets and held ones: a keep-out, or the release of
  # its held nets. A router violation always releases them.
  proc mend {marker by_router} {
    upvar names names keepouts keepouts keepout_boxes keepout_boxes new_boxes new_boxes
    upvar added_releases added_releases added_keepouts added_keepouts misses misses
    lassign $marker match type nets layer x1 y1 x2 y2
    set touched {}
    set held {}
    foreach name $nets {
      if {[dict exists $::routed_set $name]} {
        lappend touched $name
      } else {
        lappend held $name
      }
    }
    if {![llength $held]} {
      return 0
    }
    if {!$by_router && ![llength $touched]} {
      return 0
    }
    incr misses
    set box [list [expr {$x1 - $::grow}] [expr {$y1 - $::grow}] [expr {$x2 + $::grow}] [expr {$y2 + $::grow}]]
    set layer_pins [expr {[dict exists $::pins $layer] ? [dict get $::pins $layer] : {}}]
    set earlier [expr {[dict exists $keepout_boxes $layer] ? [dict get $keepout_boxes $layer] : {}}]
    set current [expr {[dict exists $new_boxes $layer] ? [dict get $new_boxes $layer] : {}}]
    set how release
    set open_held {}
    foreach name $held {
      if {$name ni $names} {
        lappend open_held $name
      }
    }
    if {!$by_router && ![llength $open_held]} {
      # The router's own report released the held net of this gap
      puts "eco check: $type on $layer between [join $nets {, }]: held nets already released"
      return 1
    }
    if {!$by_router && [overlaps $box $current]} {
      # Another marker of the same gap (an end-of-line miss comes with up to
      # three keep-out markers) already has its keep-out from this check
      puts "eco check: $type on $layer between [join $nets {, }]: within a keep-out of this check"
      return 1
    }
    if {$by_router} {
      set reason "a router violation"
    } elseif {$layer eq "M1"} {
      set reason "on M1"
    } elseif {[overlaps $box $layer_pins]} {
      set reason "over a pin of a routed net"
    } elseif {[overlaps $box $earlier]} {
      set reason "within an earlier keep-out"
    } else {
      set how keepout
    }
    if {$how eq "keepout"} {
      set line [concat $layer $box [list [join $touched ,] [join $held ,]]]
      lappend keepouts $line
      dict lappend new_boxes $layer [lrange $box 0 3]
      incr added_keepouts
      puts "eco check: $type on $layer between [join $nets {, }]: keep-out [lrange $box 0 3]"
      return 1
    }
    puts "eco check: $type on $layer between [join $nets {, }]: held nets released, $reason"
    foreach name $held {
      if {$name ni $names} {
        lappend names $name
        lappend added_releases $name
      }
    }
    return 1
  }

  # The router's own violations
  set router_violations 0
  if {[file exists $router_file]} {
    foreach marker [read_markers $router_file] {
      incr router_violations
      if {![mend $marker 1]} {
        puts "eco check: router violation [lindex $marker 1] between [join [lindex $marker 2] {, }] has no held net"
        incr misses
        set unmended 1
      }
    }
  }

  # The checker over the routed nets' areas. A miss counts where it lies
  # between a net routed in this round and a held one; the router's report
  # covers the routed nets among themselves, and the checker also marks
  # spacing on the main routing that the sign-off accepts (five markers on
  # one untouched net of run eco-check).
  set index 0
  set seen {}
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    set report $report_dir/eco_check_$index.rpt
    file delete -force $report
    drt::check_drc -box [list [expr {$x1 - 2 * $margin}] [expr {$y1 - 2 * $margin}] \
                              [expr {$x2 + 2 * $margin}] [expr {$y2 + 2 * $margin}]] -output_file $report
    if {![file exists $report]} {
      error "eco check: the router's checker wrote no report for the area $area"
    }
    foreach marker [read_markers $report] {
      lassign $marker match type nets layer left bottom right top
      # A marker counts only within 1 um of its tile, because the checker
      # marks the cut ends of wires at the edge of its area
      if {$left < $x1 - $margin || $right > $x2 + $margin || $bottom < $y1 - $margin || $top > $y2 + $margin} {
        continue
      }
      if {[dict exists $seen $match]} {
        continue
      }
      dict set seen $match 1
      mend $marker 0
    }
    incr index
  }

  record "Check of the routed nets, round $round: [llength $routed] nets in [llength $areas] areas, $router_violations router violations, $misses misses, $added_keepouts keep-outs and [llength $added_releases] held nets to release for the next round"
  if {!$misses} {
    exit
  }
  if {[info exists unmended]} {
    error "ECO check: the router left violations between routed nets after round $round"
  }
  if {$round < $last_round} {
    set file [open $release_file w]
    puts $file [join $names \n]
    close $file
    set file [open $keepout_file w]
    puts $file [join $keepouts \n]
    close $file
    puts "eco check: $misses misses; [llength $names] held nets released and [llength $keepouts] keep-outs in round [expr {$round + 1}]"
    exit 3
  }
  error "ECO check found $misses misses at the routed nets after round $round"
}

error "eco route: unknown ECO_STEP $step"
