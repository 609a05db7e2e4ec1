# ============================================================================
# scan.tcl : replace every flop by its scan twin
# ============================================================================

source flow/setup.tcl
load_design $flow_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind, so each load gets its own
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# ----------------------------------------------------------------------------
# dbInst swapMaster refuses masters with more terminals (ODB-0045), so each
# flop is re-created under its own name with the scan master, keeping its
# CLK, D and QN nets. SDFH has QN like DFFHQN, so no inverter changes.
set swapped    0
set kept       {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    lappend scan_flops [list $inst_name $scan_flop]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend kept "[$inst getName] $name"
  }
}

# ----------------------------------------------------------------------------
# Scan inputs tied low
# ----------------------------------------------------------------------------
# Chains are stitched after placement. Until then the scan inputs of 32 flops
# of one register group, in name order, share a tie cell. Repair leaves these
# nets alone, because the stitching removes them.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_size 32
set tie_nets   {}
set index      0
foreach entry [lsort -index 0 $scan_flops] {
  if {$index % $group_size == 0} {
    set tie      [odb::dbInst_create $block $tie_master scan_si_tie_[llength $tie_nets]]
    set scan_low [odb::dbNet_create $block scan_si_low_[llength $tie_nets]]
    [$tie findITerm L] connect $scan_low
    lappend tie_nets $scan_low
  }
  [[lindex $entry 1] findITerm SI] connect $scan_low
  incr index
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open $report_dir/scan_unswapped.txt w]
foreach line $kept {
  puts $record $line
}
close $record
puts "scan: $swapped flops swapped, [llength $kept] sequential cells left unswapped, [llength $tie_nets] scan-input ties"

write_db $flow_dir/2_2_scan.odb
