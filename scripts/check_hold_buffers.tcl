#!/usr/bin/env -S openroad -no_init -no_splash -exit
# ============================================================================
# check_hold_buffers.tcl : hold-buffer area against cell area
# ============================================================================

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/backend/6_final.odb"}]
set limit_pct 10.0

read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Hold buffers are the cells that hold repair inserts, which the resizer
# names hold<N> inside the module of their net. Macros, taps and fillers are
# not cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %s" $odb_file]
puts [format "%-24s %12.1f um2" "Cell area" $cell_area]
puts [format "%-24s %12.1f um2  (%d cells)" "Hold-buffer area" $hold_area $hold_count]
puts [format "%-24s %12.2f %%  (limit under %.0f %%)" "Share" $share $limit_pct]

if {$share >= $limit_pct} {
  puts "hold buffers: FAIL"
  exit 1
}
puts "hold buffers: PASS"
