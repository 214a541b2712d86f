# ----------------------------------------------------------------------------
# reroute.tcl  Detailed routing of changed nets on a routed database
# ----------------------------------------------------------------------------

# The router cannot read back some of its own wires at off-grid macro pins
# and stops with DRT-1010, naming the net. Such a net loses its wires and is
# routed again with the changed nets, up to reroute_attempts times.
proc reroute_changed {drc_report} {
  set block [ord::get_db_block]
  set reread {}
  for {set attempt 0} {$attempt <= $::reroute_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $reread
    }
    set nets {}
    foreach {line name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {
      lappend nets $name
    }
    if {![llength $nets]} {
      error "reroute: detailed routing failed: $message"
    }
    global_route -start_incremental
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend reread $name
      }
    }
    global_route -end_incremental
    puts "reroute: attempt $attempt, [llength [lsort -unique $nets]] nets unread by the router lose their wires"
  }
  error "reroute: DRT-1010 remains after $::reroute_attempts attempts"
}
