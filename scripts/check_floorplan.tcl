# ============================================================================
# check_floorplan.tcl : floorplan, pin, scan and layer targets
# ============================================================================
# Environment: CHECK_DB (the placed database), CHECK_FLOORPLAN_DB (the
# floorplan before scan and taps) and MAX_ROUTING_LAYER.

set failures 0

proc report {ok name detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc boxes_overlap {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

foreach name {CHECK_DB CHECK_FLOORPLAN_DB MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment: $name is not set"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
report [expr {abs($utilization - 48.0) <= 1.0}] "starting utilization" \
  [format "%.2f%% of the core at floorplan (48 +/- 1)" $utilization]

set aspect [expr {double([$core dx]) / [$core dy]}]
report [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] "core aspect" \
  [format "%.3f x %.3f um, width/height %.4f (1.5 +/- 1%%)" [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}] $aspect]

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
set pairs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x64 fakeram7_256x32}} continue
  if {![regexp {u_im\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    report 0 "SRAM name" "[$inst getName] has no IM index"
    continue
  }
  dict set pairs $index $master $inst
}
report [expr {[dict size $pairs] == 8}] "SRAM pairs" "[dict size $pairs] IM pairs found (8)"

set m4 [$tech findLayer M4]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set previous_x {}
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $pairs $index fakeram_256x64] || ![dict exists $pairs $index fakeram7_256x32]} {
    report 0 "IM$index pair" "incomplete"
    continue
  }
  set table [dict get $pairs $index fakeram_256x64]
  set queue [dict get $pairs $index fakeram7_256x32]
  set table_box [$table getBBox]
  set queue_box [$queue getBBox]

  if {$index < 4} {
    set flush [expr {[$table_box yMax] == [$core yMax] && [$queue_box yMax] == [$core yMax]}]
    set edge north
  } else {
    set flush [expr {[$table_box yMin] == [$core yMin] && [$queue_box yMin] == [$core yMin]}]
    set edge south
  }
  report $flush "IM$index flush" "both macros on the $edge core edge"

  set orient [expr {[$table getOrient] eq "MY" && [$queue getOrient] eq "R0"}]
  report $orient "IM$index orientation" "group table [$table getOrient], queue [$queue getOrient] (MY, R0)"

  # Pin edges from a placed pin of each macro
  set table_pin [[$table findITerm clk] getBBox]
  set queue_pin [[$queue findITerm clk] getBBox]
  set facing [expr {[$table_pin xMax] == [$table_box xMax] && [$queue_pin xMin] == [$queue_box xMin] &&
                    [$table_box xMax] < [$queue_box xMin]}]
  set channel [expr {([$queue_box xMin] - [$table_box xMax]) / $unit}]
  report [expr {$facing && $channel >= 7.0 && $channel <= 9.0}] "IM$index channel" \
    [format "pin edges face a %.2f um channel (7 to 9)" $channel]

  set on_track 1
  foreach inst [list $table $queue] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {[expr {([$box yMin] + [$box yMax]) / 2}] ni $m4_tracks} {
        set on_track 0
      }
    }
  }
  report $on_track "IM$index pins on track" "every signal pin centre on an M4 track"

  set column [expr {$index % 4}]
  if {$column > 0} {
    report [expr {[$table_box xMin] > [lindex $previous_x $index-1]}] "IM$index order" "east of IM[expr {$index - 1}]"
  }
  lappend previous_x [$table_box xMin]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round(1.0 * $unit)}]
set intruding 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[boxes_overlap $keepout [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
      incr intruding
    }
  }
}
report [expr {$intruding == 0}] "SRAM keep-outs" "$intruding rows within 1 um of a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set sides {
  desc_*        west
  grant_*       west
  xsel_*        east
  cmask_*       east
  credit_return* east
  ahb_*         south
  scan_*        south
  clk           south
  rst_n         south
}
set misplaced {}
set pin_layers {}
set west_rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  set expected none
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set expected $wanted
      break
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set pin_layers [[$shape getTechLayer] getName] 1
    }
  }
  if {[regexp {^(desc|grant)_([a-z]+)\[([0-9]+)\]$} $name -> bus field bit]} {
    set stream [expr {$field eq "data" ? $bit / 16 : $bit}]
    dict lappend west_rows $stream [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$name in {clk rst_n}} {
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $centre) > 2 * $unit} {
      lappend misplaced "$name (more than 2 um from the south centre)"
    }
  }
}
report [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "every port on its edge"}]
report [expr {[lsort [dict keys $pin_layers]] eq {M4 M5}}] "pin layers" "[lsort [dict keys $pin_layers]] (M4 M5)"

set ordered 1
for {set stream 1} {$stream < 8} {incr stream} {
  if {[tcl::mathfunc::max {*}[dict get $west_rows $stream]] >= [tcl::mathfunc::min {*}[dict get $west_rows [expr {$stream - 1}]]]} {
    set ordered 0
  }
}
report $ordered "west pin order" "IM0 to IM7 from north to south"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

# True when the net is scan_en itself or reaches it through non-inverting
# buffers (BUF*) and hold delay cells (HB*) only. Placement repair chains the
# scan_en buffers over 32 deep, hence the bound.
proc from_scan_enable {net} {
  global scan_enable
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq $scan_enable} {
      return 1
    }
    set driver [$net getFirstOutput]
    set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![string match BUF* $driver_master] && ![string match HB* $driver_master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set plain {}
set scan_flops 0
set loose 0
set checked_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDF* $master]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL" || $enable eq "NULL"} {
      incr loose
    } elseif {![dict exists $checked_nets $enable]} {
      dict set checked_nets $enable [from_scan_enable $enable]
    }
    if {$enable ne "NULL" && ![dict get $checked_nets $enable]} {
      incr loose
    }
  }
}
report [expr {[llength $plain] == 0 && $scan_flops > 0}] "scan flops" \
  "$scan_flops scan flops, [llength $plain] plain flops or latches[expr {[llength $plain] ? ": [lindex $plain 0]" : ""}]"
report [expr {$loose == 0}] "scan connections" "$loose scan flops with SE not from scan_en or SI open"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
report [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal layers" "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) (M7)"

set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
report [expr {$high_wires == 0}] "signal wiring" "$high_wires signal nets above $::env(MAX_ROUTING_LAYER)"

foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set layers [lsort [dict keys $layers]]
  report [expr {"M8" in $layers && "M9" in $layers}] "$supply mesh" "straps on $layers"
}

puts ""
if {$failures} {
  puts "check_floorplan: $failures check(s) failed"
  exit 1
}
puts "check_floorplan: all checks passed"
