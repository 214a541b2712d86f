# ----------------------------------------------------------------------------
# corner.tcl  One corner's Liberty and parasitics
# ----------------------------------------------------------------------------

# Expects corner, odb and spef_file. One corner a session, because with
# several corners loaded a fast view gets the slow clock-to-output and hides
# hold at the chip.
source [file join [file dirname [info script]] corner_libs.tcl]
define_corners $corner
foreach path $corner_lib_files {
  read_liberty -corner $corner $path
}
read_db $odb

set block [ord::get_db_block]

# ============================================================================
# Capacitance scale
# ============================================================================

# The extraction rules are nominal. Sign-off scales their capacitance at the
# slow and fast corners (rc_corner_scale) and keeps typical nominal. The
# placement estimates of rc.tcl take the scale of the corner named here.
set corner_scale 1.0
if {[dict exists $rc_corner_scale $corner]} {
  set corner_scale [dict get $rc_corner_scale $corner]
}

# The macro clock trim of the timing ECO stage asks for nominal capacitance
if {[info exists ::env(FLOW_RC_NOMINAL)] && $::env(FLOW_RC_NOMINAL)} {
  set corner_scale 1.0
}
set rc_corner_scale [list $corner $corner_scale]

# ============================================================================
# Parasitics
# ============================================================================

set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {!$guided && [llength [$net getGuides]]} {
    set guided 1
  }
}

# The scaled copy differs from the nominal SPEF only in its C_UNIT line, as
# in extract.tcl, so every capacitance, coupling included, takes the scale.
if {$routed} {
  set parasitics "extracted (rules model 0)"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef_file.nominal

  set handle [open $spef_file.nominal]
  set spef_text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT 1 PF$} $spef_text]} {
    error "corner: $spef_file.nominal has no *C_UNIT 1 PF line"
  }
  if {$corner_scale != 1.0} {
    set spef_text [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $corner_scale PF"]
  }
  set handle [open $spef_file w]
  puts -nonewline $handle $spef_text
  close $handle
  unset spef_text
  file delete $spef_file.nominal
  read_spef $spef_file
} elseif {$guided} {
  set parasitics "grt_estimate (from global routing, the database is not routed)"
  source $rc_script
  estimate_parasitics -global_routing
} else {
  set parasitics "place_estimate (from placement, the database is not routed)"
  source $rc_script
  estimate_parasitics -placement
}
