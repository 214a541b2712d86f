# ----------------------------------------------------------------------------
# eco_route.tcl  Routing and reports of the early-exit ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set eco_dir    $::env(FLOW_ECO)
set report_dir $eco_dir/reports

define_corners slow fast
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
  read_liberty -corner fast $lib
}
read_db $eco_dir/eco_edit.odb
read_guides $eco_dir/eco_edit.guide

set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] summary.tcl]
source $eco_dir/eco_state.tcl

set block [ord::get_db_block]

# ============================================================================
# Routing the changes
# ============================================================================

source [file join [file dirname [info script]] reroute.tcl]
set reread [reroute_changed $report_dir/eco_drc.rpt]

set antenna_round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $antenna_round < $antenna_rounds} {
  repair_antennas -ratio_margin $antenna_margin
  reroute_changed $report_dir/eco_drc.rpt
  incr antenna_round
}

foreach name $locked_names {
  [$block findInst $name] setPlacementStatus PLACED
}

set added  0
set diodes 0
set moved  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr added
    incr diodes [string match *antenna* $master]
  } elseif {[dict get $cells_before $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/eco_grid_$net.rpt
}

write_db  $eco_dir/8_final.odb
write_def $eco_dir/8_final.def
write_verilog -remove_cells $fill_cells $eco_dir/8_final.v

# ============================================================================
# Routed timing
# ============================================================================

set spef_base $eco_dir/8_final
source [file join [file dirname [info script]] extract.tcl]

# Worst paths through the patch
set patch_timing_nets [get_nets eco_*]
proc patch_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -through $::patch_timing_nets -sort_by_slack -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set handle [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
source [file join [file dirname [info script]] diodes.tcl]
set bare_inputs [bare_macro_inputs $block [[ord::get_db] findMaster $macro_diode] $macro_diode_reach]
foreach pin $bare_inputs {
  puts "eco: $pin has no diode"
}

set lines [list \
  [format "%-26s %10d" "cells added" $added] \
  [format "%-26s %10d" "antenna diodes added" $diodes] \
  [format "%-26s %10d" "spare cells used" $used] \
  [format "%-26s %10d" "cells moved" $moved] \
  [format "%-26s %10d" "nets rerouted" $touched] \
  [format "%-26s %10d" "nets unread, rerouted" [llength $reread]] \
  [format "%-26s %10d" "issue hold loads moved" $stop_moved] \
  [format "%-26s %10d" "antenna rounds" $antenna_round] \
  [format "%-26s %10d" "router violations" $violations] \
  [format "%-26s %10d" "macro inputs, no diode" [llength $bare_inputs]]]
foreach corner {slow fast} {
  foreach delay {max min} {
    lappend lines [format "%-26s %10s" "patch $corner $delay slack ns" [patch_slack $corner $delay]]
  }
}
write_summary $report_dir/eco_summary.txt $lines

report_checks -path_delay max -through $patch_timing_nets -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -format full_clock_expanded -digits 3 > $report_dir/eco_setup.txt
report_checks -path_delay min -through $patch_timing_nets -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $report_dir/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
