# ----------------------------------------------------------------------------
# scan.tcl  Scan chain stitching by placed location
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement. Every flop is already a scan
# flop with SCE on scan_en and SCD on its own Q.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by clock domain
# ============================================================================

# A flop's clock comes from a port or from a unit clock gate on that port
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [scan_clock_port [[$driver getInst] findITerm CLK]]
    }
  }
  error "scan: no clock source for [[$iterm getInst] getName]"
}

set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [dict values $scan_flop_map] $master] < 0} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  set origin [$inst getLocation]
  dict lappend domain_flops $clock [list $inst [expr {[lindex $origin 0] / $dbu}] [expr {[lindex $origin 1] / $dbu}]]
}

# ============================================================================
# Chain order
# ============================================================================

# Flops are ordered along a serpentine over horizontal bands, and each
# domain's path is cut into equal parts, so neighbours in a chain are
# neighbours on the die.
proc scan_serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set chain_flops [dict create]
foreach clock [lsort -unique [dict values [dict map {chain clock} $scan_chains {set clock}]]] {
  set chains {}
  foreach {chain chain_clock} $scan_chains {
    if {$chain_clock eq $clock} {
      lappend chains $chain
    }
  }
  set order [scan_serpentine [dict get $domain_flops $clock] $scan_band]
  set count [llength $order]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set flops [lrange $order $first $last]

    # A synchronizer's first stage must feed only its second stage, so it
    # never drives the chain's output port. The stages of the wide
    # synchronizers are flattened into one array, so no synchronizer flop
    # ends a chain (run 26 ended one on u_capture.u_write_sync.sync_stage[10]).
    # It trades places with the nearest flop before it that is none.
    set end [expr {[llength $flops] - 1}]
    set swap $end
    while {$swap > 0 && [string match *sync* [[lindex $flops $swap] getName]]} {
      incr swap -1
    }
    if {$swap != $end} {
      set last  [lindex $flops $end]
      set flops [lreplace $flops $end $end [lindex $flops $swap]]
      set flops [lreplace $flops $swap $swap $last]
    }
    dict set chain_flops [lindex $chains $part] $flops
  }
}

# ============================================================================
# Stitching
# ============================================================================

set handle [open $report_dir/scan_chains.tsv w]
puts $handle "# chain\tposition\tclock\tinstance"

foreach {chain clock} $scan_chains {
  set flops [dict get $chain_flops $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

  set position 0
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous

    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    puts $handle "$chain\t$position\t$clock\t[$inst getName]"
    incr position
  }

  # The port leaves its tie cell for the last flop's output, and
  # buffer_ports then puts the output buffer in between
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $port connect $previous
  odb::dbNet_destroy $tied

  puts [format "scan: chain %d on %-8s %5d flops" $chain $clock [llength $flops]]
}
close $handle
