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

# A clean routed design passes through unchanged
set worst 0.0
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set worst [expr {min($worst, [get_property $path slack])}]
  }
}
if {$worst >= 0.0} {
  set handle [open $report_dir/fix_summary.txt w]
  puts $handle $before
  puts $handle "no violations, nothing repaired"
  close $handle
  write_db $build_dir/7_fix.odb
  exit
}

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

# Weak gates on long routed nets first, then the paths. The rebuffering of
# repair_timing can stop on a net whose global route it cannot rebuild
# (RSZ-0074), and what it repaired until then is kept.
repair_design
set repair_notes {}
foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
  if {[catch {repair_timing -$kind -${kind}_margin $margin -skip_last_gasp} message]} {
    lappend repair_notes "$kind repair stopped: $message"
    puts "fix: $kind repair stopped: $message"
  }
}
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
# The router cannot read back some of its own off-grid accesses to macro
# pins (DRT-1010), so every net on a macro pin is routed again as well
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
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
  repair_antennas -ratio_margin $antenna_margin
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
foreach note $repair_notes {
  puts $handle $note
}
puts $handle [format "%-22s %10d" "router violations" $violations]
close $handle

write_db $build_dir/7_fix.odb
