# ----------------------------------------------------------------------------
# fix.tcl  Timing ECO on the routed database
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
read_db $build_dir/7_route.odb

set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_fix_before.spef
read_spef $build_dir/7_fix_before.spef

proc slack_line {label} {
  set line $label
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
      append line [format "  %s %s %7.3f" $corner $delay [get_property $path slack]]
    }
  }
  return $line
}
set before [slack_line "before"]
puts "fix: $before"

# Pins and places of every net, so that the nets this stage touches lose
# their old wires
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set shapes_before [net_shapes $block]

# ============================================================================
# Repair
# ============================================================================

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_shapes $block] {
  if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "fix: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

# ============================================================================
# Routing the changes
# ============================================================================

detailed_route \
  -output_drc $report_dir/fix_drc.rpt \
  -verbose 1

if {[check_antennas -report_file $report_dir/fix_antennas.rpt]} {
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route \
    -output_drc $report_dir/fix_drc.rpt \
    -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_fix_after.spef
read_spef $build_dir/7_fix_after.spef

set violations 0
if {[file exists $report_dir/fix_drc.rpt]} {
  set handle [open $report_dir/fix_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set handle [open $report_dir/fix_summary.txt w]
puts $handle $before
puts $handle [slack_line "after "]
puts $handle [format "%-22s %10d" "nets rerouted" $touched]
puts $handle [format "%-22s %10d" "router violations" $violations]
close $handle

write_db $build_dir/7_fix.odb
