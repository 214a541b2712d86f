# ----------------------------------------------------------------------------
# fix_route.tcl  Routing of one timing ECO round
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set round      $::env(FLOW_FIX_ROUND)
set state_file $build_dir/7_fix_state.tcl
source $state_file

read_db $build_dir/7_fix_edit$round.odb
read_guides $build_dir/7_fix_edit$round.guide
set_routing_layers -signal $route_layers -clock $route_layers

# ============================================================================
# Changed nets and antennas
# ============================================================================

source [file join [file dirname [info script]] reroute.tcl]
lappend reread {*}[reroute_changed $report_dir/fix_drc.rpt]

while {[check_antennas -report_file $report_dir/fix_antennas.rpt] && $antenna_round < $antenna_rounds} {
  repair_antennas -ratio_margin $antenna_margin
  lappend reread {*}[reroute_changed $report_dir/fix_drc.rpt]
  incr antenna_round
}

set handle [open $state_file a]
puts $handle [list set reread $reread]
puts $handle [list set antenna_round $antenna_round]
close $handle

write_db $build_dir/7_fix_routed$round.odb
