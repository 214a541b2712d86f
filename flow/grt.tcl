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
# Macro input diodes
# ============================================================================

source [file join [file dirname [info script]] diodes.tcl]
set block        [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $macro_diode]
set macro_diodes [place_macro_diodes $block $diode_master $macro_halo $macro_diode_reach]
detailed_placement
global_connect
puts "grt: $macro_diodes diodes at macro inputs"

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
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

# ============================================================================
# Macro clock leads
# ============================================================================

# The tree stage picks each macro's branch from placement estimates, which
# left u_bs0 1.13 ns ahead after routing (run 17). A macro that leads by
# more than the window gets delay buffers in front of its clock buffer.
proc register_mean_arrival {} {
  set period [get_property [get_clocks clk_core] period]
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival < $period} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set dbu   [$block getDbUnitsPerMicron]
set macro_pads 0
for {set round 0} {$round < $macro_clock_pad_rounds} {incr round} {
  estimate_parasitics -global_routing
  set register_mean [register_mean_arrival]
  set early {}
  foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set sink ""
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$sink eq ""} {
      continue
    }
    set lead [expr {$register_mean - [get_property [get_pins $sink] arrival_max_rise]}]
    puts [format "grt: round %d %-34s lead %.3f ns" $round $sink $lead]
    if {$lead > $macro_clock_lead + $macro_clock_window} {
      lappend early $buffer
    }
  }
  if {![llength $early]} {
    break
  }

  global_route -start_incremental
  foreach buffer $early {
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell $macro_clock_pad \
      -load_pins [get_pins "[$buffer getName]/A"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "[$buffer getName]_pad_$round" \
      -net_name "[$buffer getName]_pad_net_$round"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_clock.rpt
  incr macro_pads [llength $early]
}
puts "grt: $macro_pads delay buffers on macro clock branches"

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

# ============================================================================
# Electrical repair, then antennas
# ============================================================================

# The last repair sees the nets rerouted by timing repair. Its margins cover
# the difference to the routed wires and the diodes added below, which load
# the nets they protect after this repair.
estimate_parasitics -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt

repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose

# ============================================================================
# Repair after the diodes
# ============================================================================

# Jumpers and diodes change nets after the last electrical repair. In run 20
# two 490 um combiner nets left here at 4.7 ns of slew and set the -0.896 ns
# that detailed routing started from. The changed nets are repaired again on
# a new estimate, and new antenna faults are repaired after that.
estimate_parasitics -global_routing
source [file join [file dirname [info script]] summary.tcl]
write_summary $report_dir/grt_antenna_summary.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/grt_antenna_electrical.txt

set antenna_repairs 1
for {set round 0} {$round < $post_antenna_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_antenna.rpt

  if {![check_antennas]} {
    break
  }
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
  incr antenna_repairs
  check_placement -verbose
}
check_antennas -report_file $report_dir/grt_antennas.rpt

# Repair may have split a macro input from its diode
set later_diodes [place_macro_diodes $block $diode_master $macro_halo $macro_diode_reach]
if {$later_diodes} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_diodes.rpt
}
incr macro_diodes $later_diodes
puts "grt: $later_diodes diodes added at macro inputs after repair"

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
write_summary $report_dir/grt_summary.txt [list \
  [format "%-26s %10d" "macro clock delay buffers" $macro_pads] \
  [format "%-26s %10d" "antenna repairs" $antenna_repairs] \
  [format "%-26s %10d" "macro input diodes" $macro_diodes]]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  -format full_clock_expanded > $report_dir/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt

write_guides $build_dir/6_grt.guide
write_db $build_dir/6_grt.odb
