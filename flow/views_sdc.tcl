# ----------------------------------------------------------------------------
# views_sdc.tcl  Port slack of one mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

set corner   $::env(FLOW_CORNER)
set mode     $::env(FLOW_MODE)
set side     $::env(FLOW_SIDE)
set view_dir $build_dir/views

# ============================================================================
# Design
# ============================================================================

# The views side runs in sta and reads only the views and the kit's
# Liberty. The flow side reads the final database and the project's own
# constraints, as sign-off does, on the same parasitics.
source [file join [file dirname [info script]] corner_libs.tcl]
foreach path $corner_lib_files {
  read_liberty $path
}

set spef $view_dir/xcor_$corner.spef
if {$corner ni {slow fast}} {
  set spef $build_dir/xcor_$corner.spef
}

if {$side eq "views"} {
  read_verilog $view_dir/xcor.v
  link_design xcor
  read_spef $spef
  read_sdc $view_dir/xcor_${mode}_$corner.sdc
} else {
  read_db $::env(FLOW_ODB)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc [dict get {func constraints/xcor_func.sdc shift constraints/xcor_shift.sdc} $mode]
}

# ============================================================================
# Slack
# ============================================================================

# Worst setup and hold slack of the paths from each input and to each output
set rows {}
set ports {}
foreach port_object [get_ports *] {
  lappend ports [get_full_name $port_object]
}
foreach port [lsort $ports] {
  if {$port in {clk_core clk_smp hclk}} {
    continue
  }
  set port_object [get_ports $port]
  set direction [get_property $port_object direction]
  if {$direction ni {input output}} {
    continue
  }
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $option $port_object -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
    } else {
      lappend slacks none
    }
  }
  lappend rows [format "%-16s %-7s %10s %10s" $port $direction {*}$slacks]
}

# Worst slack of the whole block
set slacks {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  lappend slacks [format %.4f [get_property [lindex $paths 0] slack]]
}
lappend rows [format "%-16s %-7s %10s %10s" worst block {*}$slacks]

file mkdir $build_dir/views_check
set handle [open $build_dir/views_check/${mode}_${corner}_$side.txt w]
puts $handle [join $rows \n]
close $handle
puts "views_sdc: $side $mode $corner, [llength $rows] rows"
