# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, DEF and routed timing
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
read_db $build_dir/7_fix.odb

# global_connect passes over dont_touch cells, which the spare gates are,
# so their supply pins are joined with the flag cleared for a moment
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "final: supply pins of [llength $held] dont_touch cells joined"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}
check_antennas -report_file $report_dir/final_antennas.rpt

# Macro inputs without a diode
source [file join [file dirname [info script]] diodes.tcl]
set diode_master [[ord::get_db] findMaster $macro_diode]
set bare_inputs [bare_macro_inputs [ord::get_db_block] $diode_master $macro_diode_reach]
foreach pin $bare_inputs {
  puts "final: $pin has no diode"
}

write_db  $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v

# ============================================================================
# Routed timing
# ============================================================================

set spef_base $build_dir/8_final
source [file join [file dirname [info script]] extract.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source [file join [file dirname [info script]] summary.tcl]
write_summary $report_dir/final_summary.txt [list \
  [format "%-26s %10d" "macro inputs, no diode" [llength $bare_inputs]]]

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  -format full_clock_expanded > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
