# ============================================================================
# finish.tcl : filler cells and final database checks
# ============================================================================

set backend_dir  build/backend
set report_dir   $backend_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $report_dir

read_db $backend_dir/5_route.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fillers carry only the rails, so they cannot break spacing to the
# wires that are already routed. Decap cells are left out for that reason.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 4]"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_antennas -report_file $report_dir/antenna_final.txt
report_design_area

write_db $backend_dir/6_1_fill.odb
