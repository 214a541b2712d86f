# ----------------------------------------------------------------------------
# xcor_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp  -period 40.0 [get_ports clk_smp]
create_clock -name hclk     -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# The chains shift, so every flop takes its SCD input and every unit clock
# gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Test mode hands every flop to its reset pin, bypassing the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# The resets are held inactive by the tester for the whole shift.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n hresetn}]

# ============================================================================
# Drivers and loads
# ============================================================================

set smp_inputs  [get_ports smp_*]
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $smp_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_smp hclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_smp_n hresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_in*]
set_load 0.030 $ahb_outputs
set_load 0.030 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 5 shift on clk_core, chain 6 on clk_smp and chain 7 on hclk
set core_clock     [at_mean_arrival clk_core]
set smp_clock      [at_mean_arrival clk_smp]
set ahb_clock      [at_mean_arrival hclk]
set core_chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_clock -max 8.0 $core_chain_in
set_input_delay  {*}$core_clock -min 0.0 $core_chain_in
set_output_delay {*}$core_clock -max 8.0 $core_chain_out
set_output_delay {*}$core_clock -min 0.0 $core_chain_out

set_input_delay  {*}$smp_clock  -max 8.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$smp_clock  -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$smp_clock  -max 8.0 [get_ports {scan_out[6]}]
set_output_delay {*}$smp_clock  -min 0.0 [get_ports {scan_out[6]}]

set_input_delay  {*}$ahb_clock  -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_clock  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_clock  -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_clock  -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Functional ports
# ============================================================================

# Their registers shift like all others, so the functional budgets still hold
set_input_delay  {*}$smp_clock -max 10.0 $smp_inputs
set_input_delay  {*}$smp_clock -min 0.0  $smp_inputs
set_input_delay  {*}$ahb_clock -max 11.0 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0.0  $ahb_inputs
set_output_delay {*}$ahb_clock -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0  $ahb_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# No chain crosses a domain. The functional crossings stay bounded by one
# shift period and keep no hold check, as in the functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]

# Core to sample side crossings, bounded as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# Bus to core crossings, bounded as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# Core to bus crossings, bounded as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
