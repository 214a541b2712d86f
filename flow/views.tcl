# ----------------------------------------------------------------------------
# views.tcl  Hand-off views, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# ============================================================================
# Liberty and parasitics
# ============================================================================

# The slow and fast SPEF are views. The typical one stays in the build
# folder, where the views check reads it as the nominal reference.
set odb $::env(FLOW_ODB)
set spef_file $view_dir/xcor_$corner.spef
if {$corner ni {slow fast}} {
  set spef_file $build_dir/xcor_$corner.spef
}
source [file join [file dirname [info script]] corner.tcl]
if {!$routed} {
  puts "views: [$block getName] has no routing, parasitics are placement estimates"
}

# ============================================================================
# Constraints
# ============================================================================

# The tree builder marks the clock nets it drives, so a database before the
# tree keeps ideal clocks.
set ::clock_tree_built [expr {[[$block findNet clk_core] getSigType] eq "CLOCK"}]
read_sdc $::env(FLOW_SDC)

# Port delays of the views' constraints count from the register that the
# project's constraints take as the reference of each clock, at its early
# and late arrival. They are read before the clock ports lose their driver.
set handle [open $build_dir/views_clocks_$corner.txt w]
foreach clock {clk_core clk_smp hclk} {
  set words [at_mean_arrival $clock]
  set position [lsearch $words -reference_pin]
  if {$position < 0} {
    error "views: $clock has no reference register, the clocks are ideal"
  }
  set reference [lindex $words $position+1]
  set vertex [lindex [$reference vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "views: [get_full_name $reference] has no $side arrival"
    }
    lappend times [format %.4f [sta::time_sta_ui [$path arrival]]]
  }
  puts $handle "$clock [get_full_name $reference] [join $times]"
}
close $handle

# The timing model would count the clock ports' driving cell into every arc
# and show the chip better hold than it has, so the clocks are driven ideally
set_drive 0 [get_ports {clk_core clk_smp hclk}]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name xcor_$corner -cell_name xcor $view_dir/xcor_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef $view_dir/xcor.lef
  write_verilog -remove_cells $fill_cells $view_dir/xcor.v
}
