# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, early macro branch, timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# Both corners are loaded, so repair sees slow setup and fast hold at once
define_corners slow fast
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
  read_liberty -corner fast $lib
}
read_db $build_dir/4_place.odb

set ::flow_test_free 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Macro clock pins leave the register tree
# ============================================================================

set macro_clock_iterms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_iterms $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_iterms] macro clock pins held back"

# ============================================================================
# Gate clones by channel
# ============================================================================

# The macros block Metal1 to Metal4, so a tree whose sinks lie in two
# channels of one tower is routed round through the middle column, and its
# arrivals part by up to 3 ns. A unit gate with sinks in several channels is
# therefore cloned, one gate per channel, placed among its sinks, so that
# each tree stays inside its channel and enters it through the mouth.
proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "cts: no macro matches $pattern"
}

set channels {}
foreach {lower upper} {bs0 bs1 bs2 bs3 fft0 fft1 acc_re acc_im} {
  set towers [concat $west_tower $east_tower]
  set lower_box [macro_box [lindex $towers [expr {[lsearch -exact $towers $lower] + 1}]]]
  set upper_box [macro_box [lindex $towers [expr {[lsearch -exact $towers $upper] + 1}]]]
  lappend channels "${lower}_$upper" [list [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]]
}

proc sink_region {iterm channels} {
  lassign [[$iterm getInst] getLocation] x y
  foreach {name box} $channels {
    lassign $box lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return $name
    }
  }
  return open
}

# Regions of loads, traced through buffers, counted by load pin
proc load_regions {iterm channels depth counts} {
  foreach out [[$iterm getInst] getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach load [[$out getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {$depth > 0 && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set counts [load_regions $load $channels [expr {$depth - 1}] $counts]
      } else {
        dict incr counts [sink_region $load $channels]
      }
    }
  }
  return $counts
}

# A clone for a few registers gets a small tree that the builder balances
# late against the unit's main tree (0.5 ns on the combiner's six registers
# in a burst store channel, run 23), and their paths into the unit start
# late. With gate_clone_min_sinks set, a region with fewer sinks gets no
# clone. Each of its registers joins the region where most of its loads
# lie, among those that keep a gate, or else the unit's largest region.
proc merge_small_regions {regions channels} {
  set largest ""
  foreach region [dict keys $regions] {
    if {$largest eq "" || [llength [dict get $regions $region]] > [llength [dict get $regions $largest]]} {
      set largest $region
    }
  }
  set merged [dict create]
  set small {}
  foreach region [dict keys $regions] {
    if {$region eq $largest || [llength [dict get $regions $region]] >= $::gate_clone_min_sinks} {
      dict set merged $region [dict get $regions $region]
    } else {
      lappend small {*}[dict get $regions $region]
    }
  }
  foreach iterm $small {
    set counts [load_regions $iterm $channels 3 [dict create]]
    set target $largest
    set target_count 0
    foreach region [dict keys $merged] {
      if {[dict exists $counts $region] && [dict get $counts $region] > $target_count} {
        set target $region
        set target_count [dict get $counts $region]
      }
    }
    dict lappend merged $target $iterm
  }
  if {[llength $small]} {
    puts "cts: [llength $small] sinks of small regions join [join [dict keys $merged] {, }]"
  }
  return $merged
}

proc sink_centre {sinks} {
  set xs 0
  set ys 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]]
}

set gate_clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {[$master getName] ne $clock_gate_cell} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [sink_region $iterm $channels] $iterm
    }
  }
  if {$gate_clone_min_sinks > 0} {
    set regions [merge_small_regions $regions $channels]
  }
  if {[dict size $regions] < 2} {
    continue
  }

  # The region with the most sinks keeps the original gate
  set keep ""
  foreach region [dict keys $regions] {
    if {$keep eq "" || [llength [dict get $regions $region]] > [llength [dict get $regions $keep]]} {
      set keep $region
    }
  }
  foreach region [dict keys $regions] {
    set sinks [dict get $regions $region]
    if {$region eq $keep} {
      lassign [sink_centre $sinks] x y
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block $master "[$gate getName]_$region"]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_$region"]
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[sink_centre $sinks]
    $clone setPlacementStatus PLACED
    incr gate_clones
    puts "cts: [$gate getName] cloned for [llength $sinks] sinks in $region"
  }
}
detailed_placement

# ============================================================================
# Register trees
# ============================================================================

clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets

# Tree buffers are legalized before anything is timed, so that repair sees
# the tree as it stays
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Early macro branch
# ============================================================================

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival at the clk_core registers, slow corner
set clock_period_core [get_property [get_clocks clk_core] period]
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [pin_arrival [get_full_name $pin]]
  if {$arrival < $clock_period_core} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set macro_target  [expr {$register_mean - $macro_clock_lead}]
puts [format "cts: clk_core mean arrival %.3f ns at %d of %d register clock pins, macro target %.3f ns" \
  $register_mean [llength $arrivals] [llength [all_registers -clock clk_core -clock_pins]] $macro_target]

# Tree nets ahead of the unit clock gates, with their driver's arrival
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver_arrival 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_arrival [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lappend tree_nets [list $net $driver_arrival]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        puts "cts: tree buffer [$inst getName] drives nothing"
        continue
      }
      lappend pending $output
    }
  }
}

# Net centre from its pins
proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each macro gets a buffer beside its clock pins, fed from the tree net that
# brings it nearest the target. Candidates are tried in order of their
# estimated arrival and distance, and the measured best is kept.
set macro_insts {}
foreach iterm $macro_clock_iterms {
  dict lappend macro_insts [[$iterm getInst] getName] $iterm
}

set branch_report {}
foreach name [lsort [dict keys $macro_insts]] {
  set iterms [dict get $macro_insts $name]
  set bbox [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set pin_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set inst [$block findInst $name]
  set macro_box [$inst getBBox]

  # Buffer just outside the macro, on the pin edge
  set buffer_y [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMin] - 20 * $dbu : [$macro_box yMax] + 20 * $dbu}]
  set buffer_name "macro_clock_buffer_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $buffer_name]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "macro_clock_[string map {. _} $name]"]
  [$buffer findITerm X] connect $branch
  foreach iterm $iterms {
    $iterm connect $branch
  }

  # Rank tree nets: arrival error first, then distance
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry net driver_arrival
    lassign [net_centre $net] net_x net_y
    set distance [expr {(abs($net_x - $pin_x) + abs($net_y - $buffer_y)) / double($dbu)}]
    set estimate [expr {$driver_arrival + 0.25 + 0.0004 * $distance}]
    lappend ranked [list [expr {abs($estimate - $macro_target) + 0.0002 * $distance}] $net]
  }
  set best_error 1e9
  set best_net   ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_candidates - 1}]] {
    set net [lindex $entry 1]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival "$name/[[[lindex $iterms 0] getMTerm] getName]"]
    set error [expr {abs($arrival - $macro_target)}]
    if {$error < $best_error} {
      set best_error $error
      set best_net   $net
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best_net
  lappend branch_report [list $name [$best_net getName] $best_error]
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Port budgets from the built tree
# ============================================================================

# The SDC's port delays count from the mean clock arrival once the tree is
# built, so it is read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Timing repair, both corners
# ============================================================================

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

set handle [open $report_dir/cts_summary.txt w]
puts $handle [format "%-34s %10.3f" "clk_core register mean arrival ns" $register_mean]
foreach entry $branch_report {
  lassign $entry name net error
  set arrival [pin_arrival "$name/[lindex $macro_clock_pins 0]"]
  puts $handle [format "%-34s %10.3f  lead %6.3f  from %s" "$name arrival ns" $arrival [expr {$register_mean - $arrival}] $net]
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts $handle [format "%-34s %10s" "$corner $delay slack ns" $slack]
  }
}
puts $handle [format "%-34s %10.3f" "tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle

report_clock_latency -clocks clk_core > $report_dir/cts_latency.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded -digits 3 > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 3 \
  -format full_clock_expanded > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt

write_db $build_dir/5_cts.odb
write_verilog $build_dir/5_cts.v
