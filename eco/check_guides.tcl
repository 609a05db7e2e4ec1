# ============================================================================
# check_guides.tcl : every net that the ECO may route has global routes
# ============================================================================
# The detailed router routes a net only along its guides, and a net without
# guides is left without wires. check_guides stops with an error naming the
# nets of NAMES that connect two pins or more and have no guide. The ECO
# gives it every signal net, since a routing round may release any held net.
#
# Standalone, on a written database:
#   env CHECK_DB=build/eco/layout/6_2_eco.odb \
#       CHECK_NETS=build/eco/layout/reports/eco_nets.txt \
#       openroad -no_init -no_splash -exit eco/check_guides.tcl

proc check_guides {names} {
  set block [ord::get_db_block]
  set missing {}
  set checked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "check_guides: net $name is not in the database"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr checked
    if {![llength [$net getGuides]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "check_guides: [llength $missing] of $checked nets have no global route: [lrange $missing 0 4]"
  }
  puts "check_guides: all $checked nets have global routes"
}

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  check_guides [split [string trim [exec cat $::env(CHECK_NETS)]] \n]
}
