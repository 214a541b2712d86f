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
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

set spef_base $build_dir/7_fix_before
source [file join [file dirname [info script]] extract.tcl]
write_summary $report_dir/fix_before.txt

proc violation_count {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack [worst_slack $corner $delay]
      if {$slack ne "none" && $slack < 0.0} {
        incr count
      }
    }
  }
  return $count
}

# A clean routed design passes through unchanged
if {[violation_count] == 0} {
  file copy -force $report_dir/fix_before.txt $report_dir/fix_summary.txt
  set handle [open $report_dir/fix_summary.txt a]
  puts $handle "no violations, nothing repaired"
  close $handle
  write_db $build_dir/7_fix.odb
  exit
}

# ============================================================================
# Repair with every placed cell locked
# ============================================================================

# Only new and resized cells may move in legalization. A moved neighbour
# would lose its wires, and run 13 rerouted 1,446 nets that way.
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Pins of every signal net, so that a net whose pins change loses its wires
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]/[[$iterm getInst] getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_state $block]
set pins_before  [net_pins $block]

global_route -start_incremental

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set repair_notes {}
foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
  if {[catch {repair_timing -$kind -${kind}_margin $margin -skip_last_gasp} message]} {
    lappend repair_notes "$kind repair stopped: $message"
    puts "fix: $kind repair stopped: $message"
  }
}

set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "fix: $added cells added, $resized resized"

# ============================================================================
# Routing the changes
# ============================================================================

set touched 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "fix: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

source [file join [file dirname [info script]] reroute.tcl]
set reread [reroute_changed $report_dir/fix_drc.rpt]

set antenna_round 0
while {[check_antennas -report_file $report_dir/fix_antennas.rpt] && $antenna_round < $antenna_rounds} {
  repair_antennas -ratio_margin $antenna_margin
  reroute_changed $report_dir/fix_drc.rpt
  incr antenna_round
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set spef_base $build_dir/7_fix_after
source [file join [file dirname [info script]] extract.tcl]

set violations 0
if {[file exists $report_dir/fix_drc.rpt]} {
  set handle [open $report_dir/fix_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set lines [list \
  [format "%-26s %10d" "cells added" $added] \
  [format "%-26s %10d" "cells resized" $resized] \
  [format "%-26s %10d" "nets rerouted" $touched] \
  [format "%-26s %10d" "nets unread, rerouted" [llength $reread]] \
  [format "%-26s %10d" "antenna rounds" $antenna_round] \
  [format "%-26s %10d" "router violations" $violations]]
foreach note $repair_notes {
  lappend lines $note
}
write_summary $report_dir/fix_summary.txt $lines

write_db $build_dir/7_fix.odb
