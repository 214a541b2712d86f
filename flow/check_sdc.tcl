# ----------------------------------------------------------------------------
# check_sdc.tcl  Mode constraints read cleanly and leave nothing untimed
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/2_floorplan.odb
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty $lib
}

# Any STA warning while the SDC is read, such as a name that matches nothing,
# is an error.
set sdc $::env(FLOW_SDC)
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
  error "check_sdc: $sdc does not read cleanly"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
set handle [open $report_dir/check_[file rootname [file tail $sdc]].txt w]
puts $handle $messages
close $handle
if {[string trim $messages] ne ""} {
  puts $messages
  error "check_sdc: $sdc leaves unclocked or unconstrained logic"
}
puts "check_sdc: $sdc reads cleanly and constrains every endpoint"
