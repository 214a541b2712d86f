# ----------------------------------------------------------------------------
# views.tcl  Hand-off views, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set corner   $::env(FLOW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# ============================================================================
# Database and Liberty
# ============================================================================

# Only this corner's Liberty is loaded. With several corners in one session
# the fast view would get the slow clock-to-output and hide hold at the chip.
# The macros' fast view is characterized at -55 C.
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_corner macro_corner

read_db $::env(FLOW_ODB)
read_liberty $platform_lib/sg13g2_stdcell_${cell_corner}.lib
foreach master $macro_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_${macro_corner}.lib
}

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================

# The platform's extraction rules hold a single process corner (model 0,
# nominal), so the slow and fast SPEF carry the same wire RC.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The timer reads the extracted parasitics back from the SPEF. The typical
# corner's SPEF is not a view and stays in the build folder.
set spef $view_dir/xcor_$corner.spef
if {$routed} {
  if {$corner ni {slow fast}} {
    set spef $build_dir/xcor_$corner.spef
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_spef $spef
} else {
  puts "views: [$block getName] has no routing, parasitics are placement estimates"
  source $rc_script
  if {$corner in {slow fast}} {
    estimate_parasitics -placement -spef_file $spef
  } else {
    estimate_parasitics -placement
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The tree builder marks the clock nets it drives, so a database before the
# tree keeps ideal clocks.
set ::clock_tree_built [expr {[[$block findNet clk_core] getSigType] eq "CLOCK"}]
read_sdc $::env(FLOW_SDC)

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
