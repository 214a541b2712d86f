# ----------------------------------------------------------------------------
# xcor_compact.tcl  Settings of the compact derivative by stage
# ----------------------------------------------------------------------------

# Read by config.tcl after its own settings when FLOW_LEVEL is xcor_compact.
# Only what differs from revision A is set here.

# ============================================================================
# Floorplan
# ============================================================================

# The east stack ends 1,327.3 um above the core's south edge, so with its
# top halo the core needs 354 rows. At 1.5:1 that is 4,182 sites, and the
# middle column between the tower halos is about 500 um.
set core_rows         354
set core_sites        4182
set core_width        [expr {$core_sites * $site_width}]
set core_height       [expr {$core_rows * $row_height}]
set plan_utilization  0.66
set die_area_limit    2800000

# ============================================================================
# Routed repair
# ============================================================================

# Every macro clock lead is kept 20 ps inside its window at both corners
# (0.52 to 0.88 ns slow, at least 0.29 ns fast), with 10 ps more for the
# difference between the flow's extraction and the clock report's.
set macro_trim_slow      0.86
set macro_trim_slow_low  0.54
set macro_trim_fast      0.30

# Run 26 left u_bs0 at 0.287 ns fast after two rounds. Its only tree net
# within reach led by 0.952 ns slow, and a delay cell alone lowered both
# leads, so a move with a delay cell and a third round are allowed.
set macro_trim_combine   1
set fix_rounds           3

# ============================================================================
# Clock tree
# ============================================================================

set gate_clone_min_sinks 16
