# ============================================================================
# picture.tcl : instance boxes by unit for the layout picture
# ============================================================================

source flow/setup.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set units {
  enqueue  {^u_im\\?\[[0-7]\\?\]\.u_enqueue[./]}
  matcher  {^u_im\\?\[[0-7]\\?\]\.u_matcher[./]}
  arbiter  {^u_cm\\?\[[0-7]\\?\]\.u_link\\?\[[0-7]\\?\]\.u_arbiter[./]}
  sched    {^u_sched_out[./]}
  ahb      {^u_ahb_regs[./]}
}

set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match TAPCELL* [$master getName]]} {
    continue
  } else {
    set kind other
    foreach {unit pattern} $units {
      if {[regexp $pattern $name]} {
        set kind $unit
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $out
