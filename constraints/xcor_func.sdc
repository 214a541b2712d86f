# ----------------------------------------------------------------------------
# xcor_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_smp  -period 25.0  [get_ports clk_smp]
create_clock -name hclk     -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75  [get_clocks clk_smp]
set_clock_uncertainty -setup 0.6   [get_clocks hclk]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# The flow leaves both test controls free, so that their nets are buffered
# and the shift paths are repaired together with the functional ones.
if {![info exists ::flow_test_free] || !$::flow_test_free} {

  # Scan shift is off in functional operation, so every flop takes its D
  # input and every unit clock gate follows its own enable.
  set_case_analysis 0 [get_ports scan_en]

  # Test mode is off in functional operation, so every flop is reset through
  # its domain's reset synchronizer.
  set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set smp_inputs  [get_ports smp_*]
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set reset_ports [get_ports {rst_core_n rst_smp_n hresetn}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $smp_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_smp hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_smp_n hresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.030 $ahb_outputs
set_load 0.030 [get_ports scan_out*]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ============================================================================
# Sample bus, clk_smp
# ============================================================================

set smp_clock [at_mean_arrival clk_smp]
set_input_delay {*}$smp_clock -max 10.0 $smp_inputs
set_input_delay {*}$smp_clock -min 0.0  $smp_inputs

# ============================================================================
# AHB-Lite and interrupt, hclk
# ============================================================================

set ahb_clock [at_mean_arrival hclk]
set_input_delay  {*}$ahb_clock -max 11.0 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0.0  $ahb_inputs
set_output_delay {*}$ahb_clock -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0  $ahb_outputs

# ============================================================================
# Scan ports
# ============================================================================

# The chain ports keep the tester's budgets of the shift mode, scaled to the
# functional clocks, so that a chain stays timed whichever mode is loaded.
set core_clock     [at_mean_arrival clk_core]
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$core_clock -max 2.0 $core_chain_in
set_input_delay  {*}$core_clock -min 0.0 $core_chain_in
set_output_delay {*}$core_clock -max 2.0 $core_chain_out
set_output_delay {*}$core_clock -min 0.0 $core_chain_out

set_input_delay  {*}$smp_clock -max 2.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$smp_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$smp_clock -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_clock -min 0.0 [get_ports {scan_out[6]}]

set_input_delay  {*}$ahb_clock -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock -min 0.0 [get_ports {scan_out[7]}]

# The chain outputs carry a functional flop's output in this mode, and the
# tester reads them only while shifting, so they have no budget here.
set_false_path -to [get_ports scan_out*]

# ============================================================================
# Resets
# ============================================================================

# rst_core_n and rst_smp_n are asserted asynchronously and released through a
# synchronizer in their own domain. Other domains see them only through a
# catch and a two-stage synchronizer. Their path to any register is bounded
# by one clk_core period, the shortest destination period, and has no
# removal check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n}]

# The fabric releases hresetn on an hclk edge, and the bus-facing flops take
# it directly, so it is timed like the other AHB inputs, recovery and
# removal included.
set_input_delay {*}$ahb_clock -max 11.0 [get_ports hresetn]
set_input_delay {*}$ahb_clock -min 0.0  [get_ports hresetn]

# In clk_core hresetn only sets the catch of its reset flag, which is
# synchronized before it is used. That path is bounded by one clk_core period
# after the latest arrival at the port and has no removal check.
set_max_delay 19.474 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The capture FIFO's Gray write pointer enters a two-stage synchronizer in
# the core, and its words are read only once that pointer shows them. These
# paths are bounded by one clk_core period and have no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# The capture FIFO's Gray read pointer and the core reset state enter
# synchronizers on the sample side. The pointer can step on consecutive
# clk_core edges, so its bits are bounded by one clk_core period, the source
# period. A wider spread could show the sample side a code that is neither
# of two successive pointer values. No hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# The bridge's request toggle enters a synchronizer in the core, and the
# held address and write data are taken only after it. These paths are
# bounded by one clk_core period and have no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The acknowledge toggle, the interrupt level and the core reset state enter
# synchronizers on the bus side, and the held read data is taken only after
# the toggle. These paths are bounded by one clk_core period, the source
# period, so the held data lands before the toggle can change again. No hold
# check.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

