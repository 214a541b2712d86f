# ----------------------------------------------------------------------------
# route.tcl  Detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_db $build_dir/6_grt.odb
read_guides $build_dir/6_grt.guide
set_routing_layers -signal $route_layers -clock $route_layers

detailed_route \
  -output_drc $report_dir/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

write_db $build_dir/7_route_first.odb

# Diodes for what routing left, then the changed nets again. The router
# repairs one round at a time, so rounds repeat until the check is clean.
# The fill cells make way for the diodes and return afterwards.
set antenna_round 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] && $antenna_round < $antenna_rounds} {
  remove_fillers
  repair_antennas -ratio_margin $antenna_margin
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  filler_placement $fill_cells
  global_connect
  incr antenna_round
}
puts "route: $antenna_round antenna repair rounds"

# ============================================================================
# Reports
# ============================================================================

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $report_dir/route_summary.txt w]
puts $handle [format "%-22s %10d" "router violations" $violations]
puts $handle [format "%-22s %10d" "antenna rounds" $antenna_round]
close $handle

write_db $build_dir/7_route.odb
