# ============================================================================
# held_over_new.tcl : held wires that run over the new cells
# ============================================================================
# The new cells go into free sites, but release 1.0's wires may run over
# those sites and short the new cells' pins or internal shapes: on M1 over
# any cell, and on M2 over a cell with shapes of its own there, as the scan
# flop SDFH has. The router judges its own nets only, and the ECO's check
# counts markers between two nets, so a held M2 wire over a scan flop's
# internal M2 passed both and failed LVS (run record signoff-offer-off).
# held_over_new returns the nets, other than those in SKIP, that have a wire
# or a via enclosure inside the box of a cell of NEW on M1, or on M2 where
# that cell's master has M2 shapes.
#
# Standalone, on a written database, with the new cells' names in a file:
#   env CHECK_DB=build/eco/layout/6_final.odb CHECK_CELLS=cells.txt \
#       openroad -no_init -no_splash -exit eco/held_over_new.tcl

proc held_over_new {new skip} {
  set block [ord::get_db_block]
  set boxes {}
  foreach name $new {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "held_over_new: cell $name is not in the database"
    }
    set layers {M1}
    foreach obstruction [[$inst getMaster] getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq "M2"} {
        lappend layers M2
        break
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
  }
  set found {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [$net getName] in $skip} {
      continue
    }
    set hit 0
    $path_iterator begin [$net getWire]
    while {!$hit && [$path_iterator getNextPath $path]} {
      while {!$hit && [$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set shape_layers [list [[$shape getTechLayer] getName]]
        }
        if {"M1" ni $shape_layers && "M2" ni $shape_layers} {
          continue
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2 layers
          if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            foreach layer $shape_layers {
              if {$layer in $layers} {
                set hit 1
              }
            }
            if {$hit} {
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  set names [split [string trim [exec cat $::env(CHECK_CELLS)]] \n]
  # Nets that connect a new cell are routed to it and are not held
  set skip {}
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend skip [[$iterm getNet] getName]
      }
    }
  }
  set found [held_over_new $names [lsort -unique $skip]]
  puts "held_over_new: [llength $found] held nets over [llength $names] new cells: $found"
  exit [expr {[llength $found] ? 1 : 0}]
}
