# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks for CI
# ============================================================================

source flow/setup.tcl
load_design $::env(CI_DB)
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# read_constraints stops on any warning, such as a pattern that matches nothing
read_constraints

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set output [utl::teeStringEnd]
if {[regexp -line {^Warning: .*$} $output line]} {
  lappend failures "check_setup: $line"
}
puts "constraints: checked [llength [all_registers]] registers and [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set srams [sram_instances]
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $srams]} {incr i} {
  set a [[lindex $srams $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set b [[lindex $srams $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[[lindex $srams $i] getName] overlaps [[lindex $srams $j] getName]"
    }
  }
}
puts "macros: checked [llength $srams] SRAMs for status, core, grid and overlap"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins have no net"
}
# Cells are not yet legal after global placement, so the grid is checked by
# its own shapes, and the cells by their supply nets above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
puts "supplies: checked every supply pin and the VDD and VSS grids"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
  puts "CI CHECKS FAILED"
  foreach failure $failures {
    puts "  $failure"
  }
  exit 1
}
puts "CI CHECKS PASSED"
