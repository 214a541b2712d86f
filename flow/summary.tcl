# ----------------------------------------------------------------------------
# summary.tcl  Stage timing summary for the run records
# ----------------------------------------------------------------------------

proc worst_slack {corner delay {from {}}} {
  set options [list -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
  if {[llength $from]} {
    lappend options -from $from
  }
  set path [lindex [find_timing_paths {*}$options] 0]
  return [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
}

# Pins over one electrical limit, counted from the report at every corner
proc check_violations {check} {
  set file [file join $::report_dir summary_check.txt]
  report_check_types $check -violators > $file
  set handle [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
  close $handle
  file delete $file
  return $count
}

proc write_summary {file {lines {}}} {
  set handle [open $file w]
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts $handle [format "%-26s %10s" "$corner $delay slack ns" [worst_slack $corner $delay]]
    }
  }
  puts $handle [format "%-26s %10.3f" "tns ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

  set hold_flops [get_cells $::hold_network_flops]
  puts $handle [format "%-26s %10s" "hold network slack ns" [worst_slack slow max $hold_flops]]

  foreach {check label} {-max_slew slew -max_capacitance capacitance -max_fanout fanout} {
    puts $handle [format "%-26s %10d" "$label violations" [check_violations $check]]
  }
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}
