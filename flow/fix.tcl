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
# Each round is a session of its own, and its routing another (fix_route.tcl),
# which reads the edited database afresh. Routed in the session that made
# the edits, the same edits gave different wires from run to run.
set round [expr {[info exists ::env(FLOW_FIX_ROUND)] ? $::env(FLOW_FIX_ROUND) : 1}]
set state_file $build_dir/7_fix_state.tcl
if {$round == 1} {
  read_db $build_dir/7_route.odb
} else {
  read_db $build_dir/7_fix_routed[expr {$round - 1}].odb
}

set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] diodes.tcl]

set block [ord::get_db_block]

# ============================================================================
# Extracted timing
# ============================================================================

# Extraction orders every wire again and drops the router's min-area
# patches, which cost run 18 its routing and DRC checks. It runs on a copy
# of the database in a session of its own, and only the SPEF comes back.
# The clock report of the slow and fast corners runs on the same copy
# beside it, on the nominal capacitance of the extraction rules, where the
# trim chose the released layouts' moves. On each corner's scale it moved
# u_bs0 otherwise and left two fast leads under their floor (run 28). The
# clock report of the final database judges the leads at each corner's scale.
set flow_dir [file dirname [file normalize [info script]]]

proc read_extracted {base} {
  write_db $base.odb
  file mkdir ${base}_clock
  set extract [list env FLOW_ODB=$base.odb FLOW_SPEF_BASE=$base \
    openroad -no_init -exit [file join $::flow_dir extract_copy.tcl]]
  set commands [list "[join $extract] > $base.log 2>&1 & extract=\$!"]
  foreach corner {slow fast} {
    set report [list env FLOW_BUILD=${base}_clock FLOW_ODB=$base.odb FLOW_CORNER=$corner FLOW_RC_NOMINAL=1 \
      openroad -no_init -exit [file join $::flow_dir clock_report.tcl]]
    lappend commands "[join $report] > ${base}_clock_$corner.log 2>&1 & $corner=\$!"
  }
  lappend commands {status=0; for process in $extract $slow $fast; do wait $process || status=1; done; exit $status}
  if {[catch {exec sh -c [join $commands "\n"]} message]} {
    error "fix: extraction or clock report of $base failed: $message"
  }
  foreach {corner scale} $::rc_corner_scale {
    read_spef -corner $corner ${base}_$corner.spef
  }
  set ::spef_base $base
  file delete $base.odb
  return [read_leads ${base}_clock/reports]
}

# Macro clock leads from the two corner reports: the largest slow lead and
# the smallest fast lead of each macro's clock pins
proc read_leads {folder} {
  set leads [dict create]
  foreach corner {slow fast} {
    set handle [open $folder/clock_$corner.txt]
    set text [read $handle]
    close $handle
    foreach {line role pin inst arrival lead} [regexp -all -inline -line \
        {^(\S+)\s+(A_CLK|B_CLK|CLK)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $text] {
      set key "$inst $corner"
      if {![dict exists $leads $key]} {
        dict set leads $key $lead
      } elseif {$corner eq "slow"} {
        dict set leads $key [expr {max([dict get $leads $key], $lead)}]
      } else {
        dict set leads $key [expr {min([dict get $leads $key], $lead)}]
      }
      dict set leads roles $inst $role
    }
  }
  if {![dict exists $leads roles] || [dict size [dict get $leads roles]] != 8} {
    error "fix: clock reports in $folder do not give the leads of eight macros"
  }
  return $leads
}

proc lead_lines {leads label} {
  set lines {}
  foreach inst [lsort [dict keys [dict get $leads roles]]] {
    lappend lines [format "%-14s %-8s lead slow %6.3f  fast %6.3f" $label \
      [dict get $leads roles $inst] [dict get $leads "$inst slow"] [dict get $leads "$inst fast"]]
  }
  return $lines
}

# Macros outside the trim band, each with the slow-corner change of its
# clock arrival that brings its slow lead to the target (positive: later)
proc lead_trims {leads} {
  set trims {}
  foreach inst [lsort [dict keys [dict get $leads roles]]] {
    set slow [dict get $leads "$inst slow"]
    set fast [dict get $leads "$inst fast"]
    if {$slow > $::macro_trim_slow || $slow < $::macro_trim_slow_low || $fast < $::macro_trim_fast} {
      lappend trims $inst [expr {$slow - $::macro_trim_target}]
    }
  }
  return $trims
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
# the report names them, and with -near those within fix_electrical_margin
# percent of it. A line of the report that is not understood stops the
# stage.
proc electrical_pins {{near {}}} {
  set file [file join $::report_dir fix_electrical.txt]
  report_check_types -max_slew -max_capacitance -max_count 500 -digits 4 -no_line_splits > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set share [expr {$near eq "-near" ? 1.0 - $::fix_electrical_margin / 100.0 : 1.0}]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {\((MET|VIOLATED)\)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      error "fix: unparsed electrical report line: $line"
    }
    if {$value > $share * $limit} {
      lappend pins $pin
    }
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

# A driver whose loads are all near takes the next larger size of its
# kind, which raises its limits and sharpens its slew
proc size_up {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {^(.*_)([0-9]+)$} $master -> kind size]} {
    puts "fix: [$inst getName] ($master) has no larger size, left as it is"
    return
  }
  foreach larger [list [expr {$size * 2}] [expr {$size * 4}]] {
    set cell $kind$larger
    if {[[ord::get_db] findMaster $cell] ne "NULL" && $cell ni $::dont_use_cells} {
      replace_cell [$inst getName] $cell
      puts "fix: [$inst getName] sized from $master to $cell"
      return
    }
  }
  puts "fix: [$inst getName] ($master) has no larger size, left as it is"
}

# A net over its slew or capacitance limit on routed wires is longer than
# the placement estimate that repair_design buffers by (run 18: a nor2_2
# reaching a register 490 um away, a buf_1 reaching a macro pin 500 um
# away). Its far loads get a buffer half-way between the driver and them,
# which halves the driven wire. The same is done for a net within the
# margin of its limit.
proc split_far_loads {block pins} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set reach [expr {$::fix_split_reach * $dbu}]
  set names {}
  foreach name $pins {
    set net [[db_iterm $block $name] getNet]
    if {$net eq "NULL"} {
      error "fix: pin $name has no net"
    }
    lappend names [$net getName]
  }

  # Nets are taken in name order. Sorted handles would follow memory
  # addresses, which change from run to run.
  set split 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads] || [$net getSigType] eq "CLOCK"} {
      puts "fix: net [$net getName] has no cell driver, no load or is a clock net, left as it is"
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
      size_up [$driver getInst]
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

# ============================================================================
# Macro clock lead trim
# ============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree nets ahead of the unit clock gates, reached from the clk_core port
# through buffers, without the macro branches
proc tree_nets {block} {
  set nets {}
  set pending [list [[$block findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          ![string match macro_clock_buffer_* [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# A macro's branch: its clock buffer, the delay buffers in front of it
# (nearest first), and the tree net that feeds the first cell
proc macro_branch {block macro} {
  set clock_net [[[$block findInst $macro] findITerm [lindex $::macro_clock_pins 0]] getNet]
  set buffer [[net_driver $clock_net] getInst]
  set pads {}
  set head $buffer
  while {1} {
    set net [[$head findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match macro_clock_buffer_*_pad_* [[$driver getInst] getName]]} {
      return [list $buffer $pads $head $net]
    }
    set head [$driver getInst]
    lappend pads $head
  }
}

proc macro_arrivals {macro} {
  set pin [get_pins $macro/[lindex $::macro_clock_pins 0]]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc remove_pad {pad} {
  set in_net  [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

proc insert_pad {block buffer cell round} {
  lassign [$buffer getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell \
    -load_pins [get_pins [$buffer getName]/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name "[$buffer getName]_pad_fix$round" \
    -net_name "[$buffer getName]_pad_fix_net_$round"
  return [[net_driver [[$buffer findITerm A] getNet]] getInst]
}

# Each way to move one macro clock is timed, and the one whose leads come
# nearest the slow target, inside the window and above the fast floor, is
# kept. The sizes of the macro's clock buffer, removing a delay cell of its
# branch, and feeding the branch from another tree net are timed on the
# extracted parasitics. A new tap on a tree net is taken to arrive as the
# net's load nearest the branch, plus its wire. A delay cell in front of the
# buffer makes new nets, so it is timed on placement estimates.
proc extracted_options {block macro} {
  lassign [macro_branch $block $macro] buffer pads head net
  lassign [macro_arrivals $macro] slow_base fast_base
  set options {}

  set buffer_cell [[$buffer getMaster] getName]
  foreach cell $::macro_trim_buffers {
    if {$cell ne $buffer_cell} {
      replace_cell [$buffer getName] $cell
      lassign [macro_arrivals $macro] slow fast
      lappend options [list [expr {$slow - $slow_base}] [expr {$fast - $fast_base}] size $cell timed]
    }
  }
  replace_cell [$buffer getName] $buffer_cell

  foreach pad $pads {
    set in  [get_pins [$pad getName]/A]
    set out [get_pins [$pad getName]/X]
    lappend options [list \
      [expr {[get_property $in arrival_max_rise] - [get_property $out arrival_max_rise]}] \
      [expr {[get_property $in arrival_min_rise] - [get_property $out arrival_min_rise]}] \
      remove [$pad getName] timed]
  }

  set head_pin [iterm_pin [$head findITerm A]]
  set head_slow [get_property $head_pin arrival_max_rise]
  set head_fast [get_property $head_pin arrival_min_rise]
  lassign [$head getLocation] hx hy
  set dbu [$block getDbUnitsPerMicron]
  set ranked {}
  foreach candidate [tree_nets $block] {
    if {$candidate eq $net || [net_driver $candidate] eq "" ||
        [llength [$candidate getITerms]] > $::macro_trim_fanout} {
      continue
    }
    set nearest ""
    set nearest_distance 1e9
    foreach iterm [$candidate getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $hx) + abs($y - $hy)) / double($dbu)}]
      if {$distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    if {$nearest eq "" || $nearest_distance > $::macro_trim_reach} {
      continue
    }
    set pin [iterm_pin $nearest]
    set slow [expr {[get_property $pin arrival_max_rise] + $::macro_trim_wire_slow * $nearest_distance - $head_slow}]
    set fast [expr {[get_property $pin arrival_min_rise] + $::macro_trim_wire_fast * $nearest_distance - $head_fast}]
    lappend ranked [list $slow $fast net [$candidate getName] [format "tap %.0f um away" $nearest_distance]]
  }
  return [concat $options $ranked]
}

proc placed_options {block macro round} {
  lassign [macro_branch $block $macro] buffer pads head net
  lassign [macro_arrivals $macro] slow_base fast_base
  set options {}
  foreach cell $::macro_trim_cells {
    set pad [insert_pad $block $buffer $cell $round]
    lassign [macro_arrivals $macro] slow fast
    lappend options [list [expr {$slow - $slow_base}] [expr {$fast - $fast_base}] pad $cell estimated]
    remove_pad $pad
  }
  return $options
}

proc apply_option {block macro option round} {
  lassign [macro_branch $block $macro] buffer pads head net
  lassign $option slow fast kind name
  switch -- $kind {
    pad {
      set pad [insert_pad $block $buffer $name $round]
      return "[$pad getName] $name added"
    }
    size {
      replace_cell [$buffer getName] $name
      return "[$buffer getName] sized to $name"
    }
    remove {
      remove_pad [$block findInst $name]
      return "$name removed"
    }
    net {
      [$head findITerm A] disconnect
      [$head findITerm A] connect [$block findNet $name]
      return "[$head getName] moved from [$net getName] to $name"
    }
    net_pad {
      lassign $name tree_net cell
      [$head findITerm A] disconnect
      [$head findITerm A] connect [$block findNet $tree_net]
      set pad [insert_pad $block $buffer $cell $round]
      return "[$head getName] moved from [$net getName] to $tree_net, [$pad getName] $cell added"
    }
  }
}

proc trim_leads {block leads round} {
  set trims [lead_trims $leads]
  if {![llength $trims]} {
    return {}
  }
  set options [dict create]
  foreach {macro change} $trims {
    dict set options $macro [extracted_options $block $macro]
  }
  estimate_parasitics -placement
  foreach {macro change} $trims {
    dict lappend options $macro {*}[placed_options $block $macro $round]
  }

  # A tree net that brings a macro too far ahead can be taken together with
  # a delay cell, each change estimated as if made alone
  if {$::macro_trim_combine} {
    foreach {macro change} $trims {
      set combined {}
      foreach net_option [dict get $options $macro] {
        lassign $net_option net_slow net_fast net_kind net_name net_detail
        if {$net_kind ne "net"} {
          continue
        }
        foreach pad_option [dict get $options $macro] {
          lassign $pad_option pad_slow pad_fast pad_kind pad_name
          if {$pad_kind eq "pad"} {
            lappend combined [list [expr {$net_slow + $pad_slow}] [expr {$net_fast + $pad_fast}] \
              net_pad [list $net_name $pad_name] "$net_detail, estimated"]
          }
        }
      }
      dict lappend options $macro {*}$combined
    }
  }

  # A macro whose fast lead falls faster than the others' aims higher at
  # the slow corner, so that its fast lead keeps the same margin
  set notes {}
  foreach {macro change} $trims {
    set slow_lead [dict get $leads "$macro slow"]
    set fast_lead [dict get $leads "$macro fast"]
    set target [expr {min($::macro_trim_slow - 0.03,
      max($::macro_trim_target, ($::macro_trim_fast + 0.03) * $slow_lead / max($fast_lead, 0.01)))}]
    set best {}
    set best_cost 1e9
    foreach option [concat [list {0.0 0.0 keep {} {}}] [dict get $options $macro]] {
      lassign $option slow fast kind name detail
      set slow_after [expr {$slow_lead - $slow}]
      set fast_after [expr {$fast_lead - $fast}]
      set cost [expr {abs($slow_after - $target)}]
      if {$slow_after > $::macro_trim_slow || $slow_after < $::macro_trim_slow_low || $fast_after < $::macro_trim_fast} {
        set cost [expr {$cost + 1.0}]
      }
      puts [format "fix: %s %s %s (%s) gives lead slow %.3f fast %.3f" $macro $kind $name $detail $slow_after $fast_after]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $option $slow_after $fast_after]
      }
    }
    lassign $best option slow_after fast_after
    if {[lindex $option 2] eq "keep"} {
      set line [format "round %d %-8s slow %.3f fast %.3f: kept, no change comes nearer" \
        $round [dict get $leads roles $macro] $slow_lead $fast_lead]
      puts "fix: $line"
      lappend notes $line
      continue
    }
    set action [apply_option $block $macro $option $round]
    set line [format "round %d %-8s slow %.3f fast %.3f: %s (%s), leads expected slow %.3f fast %.3f" \
      $round [dict get $leads roles $macro] $slow_lead $fast_lead $action [lindex $option 4] $slow_after $fast_after]
    puts "fix: $line"
    lappend notes $line
  }

  # Extracted parasitics again for the repairs
  foreach {corner scale} $::rc_corner_scale {
    read_spef -corner $corner ${::spef_base}_$corner.spef
  }
  return $notes
}

proc violation_count {leads} {
  set count [expr {[llength [electrical_pins -near]] + [llength [lead_trims $leads]] / 2}]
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

# ============================================================================
# Check and repair
# ============================================================================

# Counts of the earlier rounds
set added     0
set resized   0
set touched   0
set split     0
set antenna_round 0
set reread    {}
set repair_notes {}
set trim_notes {}
set lead_report {}
if {$round > 1} {
  source $state_file
}

proc save_state {} {
  set handle [open $::state_file w]
  foreach name {added resized touched split antenna_round reread repair_notes trim_notes lead_report} {
    puts $handle [list set $name [set ::$name]]
  }
  close $handle
}

set leads [read_extracted $build_dir/7_fix_check$round]
set label [expr {$round == 1 ? "routed" : "round [expr {$round - 1}]"}]
lappend lead_report {*}[lead_lines $leads $label]
write_summary $report_dir/fix_check$round.txt [lead_lines $leads $label]
set violations [violation_count $leads]
puts "fix: check $round, $violations violations, slew and capacitance margin and clock leads included"

if {$violations > 0 && $round <= $fix_rounds} {
  remove_fillers
  set ::split_serial $split
  set electrical [electrical_pins]
  puts "fix: round $round, [llength $electrical] pins over slew or capacitance, [llength [electrical_pins -near]] within the margin"

  set cells_before [cell_state $block]
  set pins_before  [net_pins $block]

  global_route -start_incremental

  lappend trim_notes {*}[trim_leads $block $leads $round]
  incr split [split_far_loads $block [electrical_pins -near]]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
    if {[catch {repair_timing -$kind -${kind}_margin $margin -skip_last_gasp} message]} {
      lappend repair_notes "round $round $kind repair stopped: $message"
      puts "fix: $kind repair stopped: $message"
    }
  }

  # Repair may have split a macro input from its diode
  set diode_master [[ord::get_db] findMaster $macro_diode]
  set diodes [place_macro_diodes $block $diode_master $macro_halo $macro_diode_reach]
  puts "fix: round $round, $diodes diodes added at macro inputs"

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
  puts "fix: round $round, $added cells added, $resized resized so far"

  # Only the nets whose pins changed lose their wires. The database is
  # never extracted in a session that writes it, so every other net keeps
  # its wires and min-area patches, and the router works around the
  # changed nets.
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
  puts "fix: round $round, $changed nets rerouted"
  global_route -end_incremental -congestion_report_file $report_dir/fix_congestion.rpt

  save_state
  write_guides $build_dir/7_fix_edit$round.guide
  write_db $build_dir/7_fix_edit$round.odb
  exit
}

remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

set violations 0
if {[file exists $report_dir/fix_drc.rpt]} {
  set handle [open $report_dir/fix_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set lines [list \
  [format "%-26s %10d" "repair rounds" [expr {$round - 1}]] \
  [format "%-26s %10d" "nets split" $split] \
  [format "%-26s %10d" "cells added" $added] \
  [format "%-26s %10d" "cells resized" $resized] \
  [format "%-26s %10d" "nets rerouted" $touched] \
  [format "%-26s %10d" "nets unread, rerouted" [llength $reread]] \
  [format "%-26s %10d" "antenna rounds" $antenna_round] \
  [format "%-26s %10d" "router violations" $violations]]
foreach note [concat $repair_notes $trim_notes $lead_report] {
  lappend lines $note
}
write_summary $report_dir/fix_summary.txt $lines

write_db $build_dir/7_fix.odb
