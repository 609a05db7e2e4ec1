#!/usr/bin/env -S openroad -no_init -no_splash -exit
# ============================================================================
# check_slvt_share.tcl : share of SLVT cells
# ============================================================================

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/backend/6_final.odb"}]
set limit_pct 35.0

read_db $odb_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Count by threshold voltage
# ----------------------------------------------------------------------------
# Macros, taps and fillers carry no logic and are not counted.
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavour]} {
    error "$name is not a cell of the kit"
  }
  dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %s" $odb_file]
dict for {flavour count} $counts {
  puts [format "%-6s %8d cells" $flavour $count]
}
puts [format "%-6s %8d cells, SLVT %.2f %% (limit %.0f %%)" "all" $total $share $limit_pct]

if {$share > $limit_pct} {
  puts "SLVT share: FAIL"
  exit 1
}
puts "SLVT share: PASS"
