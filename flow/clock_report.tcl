# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals and utilization at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set report_corner $::env(FLOW_CORNER)
set odb    $::env(FLOW_ODB)

# ============================================================================
# Liberty and parasitics
# ============================================================================

set corner    $report_corner
set spef_file $build_dir/clock_$report_corner.spef
source [file join [file dirname [info script]] corner.tcl]

set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Constraints
# ============================================================================

# Before the tree the clock nets are plain signal nets, and the clocks stay
# ideal.
set tree_built [expr {[[$block findNet clk_core] getSigType] eq "CLOCK"}]
set ::clock_tree_built $tree_built
read_sdc $::env(FLOW_SDC)
sta::worst_slack_cmd max

# ============================================================================
# Arrivals
# ============================================================================

# Rising-edge arrival at a clock pin, midway between the early and the late
# path, so that the 5% derate of the constraints cancels. An ideal clock
# reaches every pin at its ideal latency, which the constraints leave at zero.
# The timer's arrivals along an ideal network still carry the delays of the
# unbuffered nets, so they are not used.
proc rise_arrival {pin} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [$inst getName]
  }
}

set clock_rows {}
set register_mean {}
foreach clock {clk_core clk_smp hclk} {
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_full_name [$pin instance]] in $macro_cells} {
      continue
    }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    lappend arrivals $arrival
  }
  if {$unclocked || ![llength $arrivals]} {
    error "clock_report: $clock reaches [llength $arrivals] register clock pins, $unclocked more have no arrival"
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set register_mean $clock $mean
  lappend clock_rows [format "%-10s %9d %9.3f %9.3f %9.3f %9.3f" \
    $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

# Macro clock pins against the mean register arrival; a positive lead is an
# early macro clock
set macro_rows {}
foreach {role pattern master orient} [concat $west_tower $east_tower] {
  set found [lsearch -all -inline -glob $macro_cells $pattern]
  if {[llength $found] != 1} {
    error "clock_report: [llength $found] macros match $pattern"
  }
  set inst [$block findInst [lindex $found 0]]
  set clock_pins {}
  foreach name {CLK A_CLK B_CLK} {
    if {[$inst findITerm $name] ne "NULL"} {
      lappend clock_pins $name
    }
  }
  foreach name $clock_pins {
    set pin [get_pins [$inst getName]/$name]
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
      error "clock_report: [$inst getName]/$name has no clock arrival"
    }
    set lead [expr {[dict get $register_mean clk_core] - $arrival}]
    lappend macro_rows [format "%-8s %-6s %-40s %10.3f %9.3f" $role $name [$inst getName] $arrival $lead]
  }
}

# ============================================================================
# Utilization
# ============================================================================

# Fill and decap cells are both CORE SPACER in this kit
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ============================================================================
# Report
# ============================================================================

file mkdir $report_dir
set handle [open $report_dir/clock_$report_corner.txt w]
puts $handle "Clock tree of [$block getName] at the $report_corner corner"
puts $handle ""
puts $handle [format "%-12s %s" database [file normalize $odb]]
puts $handle [format "%-12s %s" liberty "cells $cell_corner, macros $macro_corner"]
puts $handle [format "%-12s %s" parasitics $parasitics]
puts $handle [format "%-12s %.2f" capacitance $corner_scale]
puts $handle [format "%-12s %s" clocks [expr {$tree_built ? "propagated" : "ideal"}]]
puts $handle ""
puts $handle [format "%-10s %9s %9s %9s %9s %9s" clock registers "min ns" "mean ns" "max ns" "skew ns"]
puts $handle [join $clock_rows \n]
puts $handle ""
puts $handle [format "%-8s %-6s %-40s %10s %9s" macro pin instance "arrival ns" "lead ns"]
puts $handle [join $macro_rows \n]
puts $handle ""
puts $handle [format "%-12s %12.1f" "cells um2" $cell_area]
puts $handle [format "%-12s %12.1f" "macros um2" $macro_area]
puts $handle [format "%-12s %12.1f" "core um2" $core_area]
puts $handle [format "%-12s %12.4f" utilization [expr {($cell_area + $macro_area) / $core_area}]]
close $handle
