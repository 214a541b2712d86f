# ----------------------------------------------------------------------------
# grt.tcl  Global routing, repair, antennas and fill
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_cts.odb

set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

# ============================================================================
# Global routing
# ============================================================================

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# ============================================================================
# Repair on routed parasitics
# ============================================================================

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

# ============================================================================
# Antennas and fill
# ============================================================================

repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# The diodes and the nets rerouted by repair load the long nets between the
# tower channels further. Run 14 left two of them over 3.7 ns of slew here,
# so the electrical repair runs once more on the final global route.
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt

check_antennas -report_file $report_dir/grt_antennas.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing

set handle [open $report_dir/grt_summary.txt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts $handle [format "%-22s %10s" "$corner $delay slack ns" $slack]
  }
}
puts $handle [format "%-22s %10.3f" "tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  -format full_clock_expanded > $report_dir/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt

write_guides $build_dir/6_grt.guide
write_db $build_dir/6_grt.odb
