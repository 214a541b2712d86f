# ----------------------------------------------------------------------------
# place.tcl  Timing-driven placement and placed timing reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/3_pdn.odb
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty $lib
}

# ============================================================================
# Constraints
# ============================================================================

# The test controls are left free here, so that repair_design buffers the
# scan enable net. They get no input delay, because every mode holds them
# constant and a clk_core budget on scan_en only stretches placement.
set ::flow_test_free 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad

# ============================================================================
# Spare cells, scan chains and port buffers
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan.tcl]

buffer_ports -inputs -outputs

# ============================================================================
# Electrical repair and legalization
# ============================================================================

# A level may split long nets, so that no small driver crosses a column
estimate_parasitics -placement
if {$repair_max_wire > 0} {
  repair_design -max_wire_length $repair_max_wire
} else {
  repair_design
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Placed cells must sit on the rails now
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set handle [open $report_dir/place_summary.txt w]
puts $handle [format "%-22s %12.3f" "wns ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-22s %12.3f" "tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-22s %12.3f" "hold wns ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-22s %12.1f" "cell area um2" $cell_area]
puts $handle [format "%-22s %12.3f" "utilization" [expr {($cell_area + $macro_area) / $core_area}]]
puts $handle [format "%-22s %12d" "spare cells" $spare_count]
close $handle

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/place_setup.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > $report_dir/place_endpoints.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

write_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
