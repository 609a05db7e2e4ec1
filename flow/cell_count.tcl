# ============================================================================
# cell_count.tcl : synthesized cells by unit and threshold voltage
# ============================================================================

source flow/setup.tcl
read_db $flow_dir/1_synth.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unit of each cell from its flattened name
# ----------------------------------------------------------------------------
set units {
  {gsch_enqueue          {^u_im\\?\[[0-7]\\?\]\.u_enqueue[./]}}
  {gsch_matcher+cover    {^u_im\\?\[[0-7]\\?\]\.u_matcher[./]}}
  {gsch_link_arbiter     {^u_cm\\?\[[0-7]\\?\]\.u_link\\?\[[0-7]\\?\]\.u_arbiter[./]}}
  {gsch_sched_out        {^u_sched_out[./]}}
  {gsch_ahb_regs         {^u_ahb_regs[./]}}
  {gsch_slot_ctrl        {^u_slot_ctrl[./]}}
  {sram_wrappers         {^u_im\\?\[[0-7]\\?\]\.u_(group_table|mcast_queue)[./]}}
  {gsch_sync             {^u_reset_sync[./]}}
}

set total_cells 0
set total_area  0.0
set slvt_cells  0
set flops       0
set macros      0
foreach {unit pattern} [concat {*}$units] {
  dict set count $unit 0
  dict set area  $unit 0.0
}
dict set count other 0
dict set area  other 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$inst getName]
  set found other
  foreach entry $units {
    lassign $entry unit pattern
    if {[regexp $pattern $name]} {
      set found $unit
      break
    }
  }
  set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + $cell_area}]
  incr total_cells
  set total_area [expr {$total_area + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_dir/synth_cells_by_unit.txt w]
puts $report [format "%-22s %9s %7s %11s" Unit Cells Share "Area (um2)"]
dict for {unit cells} $count {
  puts $report [format "%-22s %9d %6.1f%% %11.1f" $unit $cells \
    [expr {100.0 * $cells / $total_cells}] [dict get $area $unit]]
}
puts $report [format "%-22s %9d %7s %11.1f" total $total_cells "" $total_area]
puts $report ""
puts $report [format "%-22s %9d" "SRAM macros" $macros]
puts $report [format "%-22s %9d" "Flops" $flops]
puts $report [format "%-22s %9d %6.1f%%" "SLVT cells" $slvt_cells [expr {100.0 * $slvt_cells / $total_cells}]]
close $report
puts [exec cat $report_dir/synth_cells_by_unit.txt]
