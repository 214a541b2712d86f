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

# Extraction orders every wire again and drops the router's min-area
# patches, which cost run 18 its routing and DRC checks. It runs on a copy
# of the database in a session of its own, and only the SPEF comes back.
proc read_extracted {base} {
  write_db $base.odb
  set ::env(FLOW_ODB) $base.odb
  set ::env(FLOW_SPEF_BASE) $base
  if {[catch {exec openroad -no_init -exit [file join $::flow_dir extract_copy.tcl] > $base.log 2>@1} message]} {
    error "fix: extraction of $base failed: $message"
  }
  foreach {corner scale} $::rc_corner_scale {
    read_spef -corner $corner ${base}_$corner.spef
  }
  file delete $base.odb
}

set flow_dir [file dirname [file normalize [info script]]]
read_extracted $build_dir/7_fix_before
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
# Repair rounds with every placed cell locked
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

# Pins over the slew or capacitance limit with the extracted parasitics, as
# the report names them. A line of the report that is not understood stops
# the stage.
proc electrical_pins {} {
  set file [file join $::report_dir fix_electrical.txt]
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      error "fix: unparsed electrical report line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# The database pin behind a reported name. Instance names keep brackets
# escaped in the database.
proc db_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm $term]
      if {$iterm ne "NULL"} {
        return $iterm
      }
    }
  }
  error "fix: pin $name not found in the database"
}

# A net over its slew or capacitance limit on routed wires is longer than
# the placement estimate that repair_design buffers by (run 18: a nor2_2
# reaching a register 490 um away, a buf_1 reaching a macro pin 500 um
# away). Its far loads get a buffer half-way between the driver and them,
# which halves the driven wire.
proc split_far_loads {block pins} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set reach [expr {$::fix_split_reach * $dbu}]
  set nets {}
  foreach name $pins {
    set net [[db_iterm $block $name] getNet]
    if {$net eq "NULL"} {
      error "fix: pin $name has no net"
    }
    lappend nets $net
  }
  set split 0
  foreach net [lsort -unique $nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "fix: net [$net getName] has no cell driver or no load, left as it is"
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $load
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {![llength $far]} {
      puts "fix: net [$net getName] has no load beyond [expr {$::fix_split_reach}] um, left to repair_design"
      continue
    }
    set x [expr {($dx + $sx / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($dy + $sy / [llength $far]) / 2.0 / $dbu}]
    set load_pins {}
    foreach load $far {
      lappend load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    incr split
    incr ::split_serial
    insert_buffer -buffer_cell $::fix_split_buffer \
      -load_pins $load_pins \
      -location [list $x $y] \
      -buffer_name "fix_split_$::split_serial" \
      -net_name "fix_split_net_$::split_serial"
    puts "fix: net [$net getName] split, [llength $far] far loads on fix_split_$::split_serial at ($x, $y)"
  }
  return $split
}

remove_fillers
source [file join [file dirname [info script]] reroute.tcl]
set ::split_serial 0

set added     0
set resized   0
set touched   0
set split     0
set rounds    0
set antenna_round 0
set reread    {}
set repair_notes {}
while {$rounds < $fix_rounds} {
  if {$rounds > 0} {
    read_extracted $build_dir/7_fix_round$rounds
    write_summary $report_dir/fix_round$rounds.txt
    if {[violation_count] == 0} {
      break
    }
  }
  incr rounds
  set electrical [electrical_pins]
  puts "fix: round $rounds, [llength $electrical] pins over slew or capacitance"

  set cells_before [cell_state $block]
  set pins_before  [net_pins $block]

  global_route -start_incremental

  incr split [split_far_loads $block $electrical]
  if {$rounds == 1} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  }
  foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
    if {[catch {repair_timing -$kind -${kind}_margin $margin -skip_last_gasp} message]} {
      lappend repair_notes "round $rounds $kind repair stopped: $message"
      puts "fix: $kind repair stopped: $message"
    }
  }

  set locked {}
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
  puts "fix: round $rounds, $added cells added, $resized resized so far"

  set changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  incr touched $changed
  puts "fix: round $rounds, $changed nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

  # The router's first call in a session routes every net again from the
  # guides, and it cannot read back some of its own wires at off-grid macro
  # pins (DRT-1010). A session whose first call stopped on that lost the
  # min-area patches of nets it did not change (run 18). So the first
  # round takes every signal wire off, and the call starts clean.
  if {$rounds == 1} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "fix: $cleared signal nets lose their wires before the first detailed route"
  }
  lappend reread {*}[reroute_changed $report_dir/fix_drc.rpt]

  while {[check_antennas -report_file $report_dir/fix_antennas.rpt] && $antenna_round < $antenna_rounds} {
    repair_antennas -ratio_margin $antenna_margin
    lappend reread {*}[reroute_changed $report_dir/fix_drc.rpt]
    incr antenna_round
  }
}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

read_extracted $build_dir/7_fix_after

set violations 0
if {[file exists $report_dir/fix_drc.rpt]} {
  set handle [open $report_dir/fix_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set lines [list \
  [format "%-26s %10d" "repair rounds" $rounds] \
  [format "%-26s %10d" "nets split" $split] \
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
