# ============================================================================
# setup.tcl : libraries, constraints and layers for the flow stages
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir   $flow_dir/reports
file mkdir $report_dir

set sram_masters {fakeram_256x64 fakeram7_256x32}

# ----------------------------------------------------------------------------
# Design and slow-corner libraries
# ----------------------------------------------------------------------------
proc load_design {odb_file} {
  global platform_dir sram_masters

  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }

  read_db $odb_file
  source $platform_dir/setRC.tcl

  # Synthesis never maps to these, and repair must not bring them back
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock  M4-$::env(MAX_ROUTING_LAYER)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Any warning while the SDC is read stops the stage, so that a pattern that
# matches nothing can never pass silently.
proc read_constraints {} {
  set sdc_file $::env(FLOW_SDC)
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$sdc_file: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $output]
  if {[llength $warnings]} {
    error "$sdc_file was read with [llength $warnings] warning(s):\n[join $warnings \n]"
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

# IM index from a name such as u_im\[3\].u_group_table.u_ram
proc im_index {inst} {
  if {![regexp {u_im\\?\[([0-7])\\?\]} [$inst getName] -> index]} {
    error "[$inst getName] has no u_im index"
  }
  return $index
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
