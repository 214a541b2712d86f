# ----------------------------------------------------------------------------
# pdn.tcl  Core and macro power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and Metal5 straps are both horizontal, so the rails drop straight from
# the TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_m5_width -pitch $core_m5_pitch -offset $core_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width -pitch $core_tm1_pitch -offset $core_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# Macro grids
# ============================================================================

# Metal5 straps cross each macro's Metal4 supply pins. They are kept sparse
# over the bodies, because Metal5 is the only signal layer that crosses them.
foreach master $macro_masters {
  define_pdn_grid -name macro_$master -macro -cells $master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
  add_pdn_stripe -grid macro_$master -layer Metal5 -width $macro_m5_width \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
  add_pdn_connect -grid macro_$master -layers {Metal4 Metal5}
  add_pdn_connect -grid macro_$master -layers {Metal5 TopMetal1}
}

pdngen

# ============================================================================
# Checks
# ============================================================================

# Every supply pin must sit on its net before the grid is judged
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "pdn: [llength $loose] supply pins without a net, first [lindex $loose 0]"
}

file mkdir $report_dir
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

write_db $build_dir/3_pdn.odb
