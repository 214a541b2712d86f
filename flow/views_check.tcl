# ----------------------------------------------------------------------------
# views_check.tcl  Hand-off views read back in a fresh session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set view_dir $build_dir/views
set failures 0

proc result {passed name detail} {
  global failures
  puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort $ports]

# ============================================================================
# Liberty
# ============================================================================

# A clock-to-output arc of every corner, read from the text, must fall from
# slow to fast. Equal values mean that one session loaded several corners.
set clock_to_output {}
foreach corner {slow typ fast} {
  set path $view_dir/xcor_$corner.lib
  if {[catch {read_liberty $path} message]} {
    result 0 "liberty $corner" $message
    continue
  }
  set cell [get_lib_cells -quiet xcor_$corner/xcor]
  if {$cell eq ""} {
    result 0 "liberty $corner" "no cell xcor in library xcor_$corner"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -quiet xcor_$corner/xcor/*] {
    lappend pins [get_name $pin]
  }
  set missing {}
  foreach port $ports {
    if {$port ni $pins} {
      lappend missing $port
    }
  }
  result [expr {![llength $missing]}] "liberty $corner" \
    "[llength $pins] pins, [llength $missing] ports missing [lrange $missing 0 4]"

  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("hrdata[0]")} $text]
  if {$start >= 0 && [regexp {related_pin : "hclk";[^\}]*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([0-9.]+)} \
      [string range $text $start end] -> delay]} {
    dict set clock_to_output $corner $delay
  }
}
if {[dict size $clock_to_output] == 3} {
  lassign [dict values $clock_to_output] slow typ fast
  result [expr {$slow > $typ && $typ > $fast}] "corner order" \
    "hclk to hrdata\[0\] $slow / $typ / $fast ns at slow / typ / fast"
} else {
  result 0 "corner order" "hclk to hrdata\[0\] not found in every corner"
}

# ============================================================================
# Abstract
# ============================================================================

read_lef $view_dir/xcor.lef
set master [[ord::get_db] findMaster xcor]
set width  [$master getWidth]
set height [$master getHeight]
set die    [$block getDieArea]
result [expr {$width == [$die dx] && $height == [$die dy]}] "lef size" \
  "[expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um"

# Pin sides from the flow's pin groups, first match wins as in the floorplan
set sides {}
foreach {side patterns} [list west $pins_west north $pins_north south $pins_south] {
  foreach port $ports {
    if {[dict exists $sides $port]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        dict set sides $port $side
      }
    }
  }
}

set misplaced {}
set absent {}
foreach port $ports {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    lappend absent $port
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] == 0} {
    set edge west
  } elseif {[$box xMax] == $width} {
    set edge east
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box yMax] == $height} {
    set edge north
  } else {
    set edge inside
  }
  set expected [expr {[dict exists $sides $port] ? [dict get $sides $port] : "none"}]
  if {$edge ne $expected} {
    lappend misplaced "$port:$edge"
  }
}
result [expr {![llength $absent]}] "lef ports" \
  "[llength $ports] ports, [llength $absent] missing [lrange $absent 0 4]"
result [expr {![llength $misplaced]}] "lef sides" \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  set layers {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set straps [llength [lsearch -all $layers TopMetal1]]
  result [expr {$straps > 0}] "lef $supply" "$straps TopMetal1 straps"
}

# ============================================================================
# Parasitics
# ============================================================================

# Total capacitance of every net, in pF, from the D_NET lines and C_UNIT
proc spef_capacitance {path} {
  set unit ""
  set total 0.0
  set nets 0
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*D_NET \S+ ([0-9.eE+-]+)} $line -> capacitance]} {
      set total [expr {$total + $capacitance}]
      incr nets
    } elseif {[regexp {^\*C_UNIT ([0-9.eE+-]+) PF$} $line -> value]} {
      set unit $value
    }
  }
  close $handle
  if {$unit eq "" || !$nets} {
    error "views_check: $path has no C_UNIT in PF or no net"
  }
  return [list [expr {$total * $unit}] $nets]
}

# Each corner's SPEF against the nominal extraction of the typical corner,
# with the capacitance scale of sign-off
set nominal_spef $build_dir/xcor_typ.spef
if {![file exists $nominal_spef]} {
  result 0 "spef nominal" "$nominal_spef is missing"
} else {
  lassign [spef_capacitance $nominal_spef] nominal nominal_nets
  foreach {corner scale} $rc_corner_scale {
    set path $view_dir/xcor_$corner.spef
    if {![file exists $path]} {
      result 0 "spef $corner" "$path is missing"
      continue
    }
    lassign [spef_capacitance $path] total nets
    set ratio [expr {$total / $nominal}]
    result [expr {$nets == $nominal_nets && abs($ratio - $scale) < 0.001}] "spef $corner" \
      [format "%d nets, %.1f pF, %.4f of nominal, sign-off scale %.2f" $nets $total $ratio $scale]
  }
}

# ============================================================================
# Constraints
# ============================================================================

# Each mode and corner's constraints must stand alone, and give every port
# the slack that the project's constraints give on the same parasitics
set forbidden {::|\msource\M|at_mean_arrival|mean_clock_arrival|\{\*\}|\minfo\M|\mif\M}
foreach mode {func shift} {
  foreach corner {slow typ fast} {
    set name xcor_${mode}_$corner.sdc
    set path $view_dir/$name
    if {![file exists $path]} {
      result 0 $name "missing"
      continue
    }
    set handle [open $path]
    set flow_lines {}
    foreach line [split [read $handle] \n] {
      set code [lindex [split $line #] 0]
      if {[regexp $forbidden $code]} {
        lappend flow_lines $line
      }
    }
    close $handle
    result [expr {![llength $flow_lines]}] "$name alone" \
      "[llength $flow_lines] lines read the flow [lrange $flow_lines 0 1]"

    set tables {}
    foreach side {flow views} {
      set table [dict create]
      set table_path $build_dir/views_check/${mode}_${corner}_$side.txt
      if {[file exists $table_path]} {
        set handle [open $table_path]
        foreach line [split [string trim [read $handle]] \n] {
          dict set table [lindex $line 0] [lrange $line 1 end]
        }
        close $handle
      }
      lappend tables $table
    }
    lassign $tables flow_table views_table
    set largest 0.0
    set differing {}
    dict for {port row} $flow_table {
      if {![dict exists $views_table $port]} {
        lappend differing "$port:absent"
        continue
      }
      foreach flow_value [lrange $row 1 end] views_value [lrange [dict get $views_table $port] 1 end] {
        if {$flow_value eq "none" || $views_value eq "none"} {
          if {$flow_value ne $views_value} {
            lappend differing "$port:$flow_value/$views_value"
          }
          continue
        }
        set difference [expr {abs($flow_value - $views_value)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > 0.002} {
          lappend differing "$port:$flow_value/$views_value"
        }
      }
    }
    set rows [dict size $flow_table]
    result [expr {$rows > 0 && $rows == [dict size $views_table] && ![llength $differing]}] "$name slack" \
      [format "%d rows, largest difference %.4f ns, %d differ %s" $rows $largest [llength $differing] [lrange $differing 0 3]]
  }
}

# ============================================================================
# Other views
# ============================================================================

foreach name {xcor.v} {
  set path $view_dir/$name
  set size [expr {[file exists $path] ? [file size $path] : 0}]
  result [expr {$size > 0}] $name "$size bytes"
}

if {$failures} {
  error "views_check: $failures checks failed"
}
puts "views_check: PASS"
