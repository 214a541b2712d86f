# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters beside the revision B logic
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement and before scan stitching, so
# that the spare flops join a chain here and a clock leaf in the tree stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

set tie_master  [spare_master [lindex $tie_low 0]]
set spare_clock [[$block findBTerm $spare_clock_port] getNet]
set tie_pin    [lindex $tie_low 1]
set spare_count 0

foreach {cluster pattern flop_count} $spare_clusters {

  # Unit cells, their centre and one flop whose reset and scan enable the
  # spare flops share
  set unit_cells {}
  set unit_flop  ""
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lappend unit_cells $inst
    if {$unit_flop eq "" && [[$inst getMaster] getName] eq $spare_flop} {
      set unit_flop $inst
    }
  }
  if {![llength $unit_cells] || $unit_flop eq ""} {
    error "spares: $pattern holds no $spare_flop"
  }
  set xs 0
  set ys 0
  foreach inst $unit_cells {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  set centre_x [expr {$xs / [llength $unit_cells]}]
  set centre_y [expr {$ys / [llength $unit_cells]}]

  # Flops on the ungated clock, so that the tree puts them on its leaves,
  # with the unit's reset and scan enable
  set cells {}
  for {set index 0} {$index < $flop_count} {incr index} {
    set flop [odb::dbInst_create $block [spare_master $spare_flop] "spare_${cluster}_flop_$index"]
    [$flop findITerm CLK] connect $spare_clock
    foreach pin {RESET_B SCE} {
      [$flop findITerm $pin] connect [[$unit_flop findITerm $pin] getNet]
    }
    lappend cells $flop
  }

  # Gates: one load-enable mux for each flop, then the fixed set
  set gate_list [list $spare_enable_mux $flop_count {*}$spare_gates]
  foreach {master_name count} $gate_list {
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block [spare_master $master_name] "spare_${cluster}_[string map {sg13g2_ {}} $master_name]_$index"]
      lappend cells $gate
    }
  }

  # A compact block at the unit's centre, legalized with the rest. Each
  # cell has a tie cell of its own for its data inputs; a flop's scan input
  # is stitched later.
  set columns 6
  set index 0
  foreach inst $cells {
    set x [expr {$centre_x + ($index % $columns) * 12 * $dbu}]
    set y [expr {$centre_y + ($index / $columns) * 4 * $dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    set tie [odb::dbInst_create $block $tie_master "[$inst getName]_tie"]
    set tie_net [odb::dbNet_create $block "[$inst getName]_low"]
    [$tie findITerm $tie_pin] connect $tie_net
    $tie setLocation [expr {$x + 8 * $dbu}] $y
    $tie setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ne "SCD"} {
        $iterm connect $tie_net
      }
    }
    if {[[$inst getMaster] getName] ne $spare_flop} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  incr spare_count [expr {2 * [llength $cells]}]
  puts [format "spares: %-10s %3d cells at %.1f %.1f um" $cluster [llength $cells] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}

puts "spares: $spare_count cells in [expr {[llength $spare_clusters] / 3}] clusters"
