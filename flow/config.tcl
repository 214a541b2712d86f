# ----------------------------------------------------------------------------
# config.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

set design_top    [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "xcor"}]
set flow_level    [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "xcor"}]
set build_dir     $::env(FLOW_BUILD)
set report_dir    $build_dir/reports
set thread_count  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

# ============================================================================
# Kit
# ============================================================================

set kit_ref       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef      $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef      $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Cell timing from the flow platform's copy of the kit's Liberty, which the
# sign-off command reads too. The kit's own files are a later
# characterization, and timing from them read 0.23 ns worse on run 17's
# worst path.
set platform_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_lib_slow $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set rc_script     [file join [file dirname [info script]] rc.tcl]
set rc_corner_scale {slow 1.12 fast 0.88}
set rcx_rules     $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs      {}
set macro_libs_slow {}
set macro_libs_fast {}
foreach master $macro_masters {
  lappend macro_lefs      $kit_ref/sg13g2_sram/lef/$master.lef
  lappend macro_libs_slow $kit_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend macro_libs_fast $kit_ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Clock gates come only from the RTL wrapper, delay cells only from hold repair
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1
}

# ============================================================================
# Synthesis
# ============================================================================

set fft_width         [expr {[info exists ::env(FFT_WIDTH)] ? $::env(FFT_WIDTH) : 14}]
set abc_period_ps     8474
set adder_map         +/choices/kogge-stone.v
set abc_driver        sg13g2_buf_4
set abc_load_ff       6.0
set tie_high          {sg13g2_tiehi L_HI}
set tie_low           {sg13g2_tielo L_LO}
set scan_enable_port  scan_en

# Plain flops that synthesis may use, and their scan twins
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}

# ============================================================================
# Floorplan
# ============================================================================

# Outline fixed at RTL freeze: 56% of the synthesized design at 1.5:1,
# 385 rows by 4,548 sites. The floorplan check holds the level to its
# starting utilization and die area.
set core_width        2183.04
set core_height       1455.30
set plan_utilization  0.56
set die_area_limit    3261000
set core_margin       11.34
set site_width        0.48
set row_height        3.78

# Macro roles in tower order, south to north, and their faces
set macro_halo        10.0
set macro_back_gap    5.04
set bs_channel        180.0
# Butterfly channel: the engine at FFT_WIDTH 18 takes 171,941 um2 of cells,
# which at 65% density over the 702.83 um tower width needs 376 um of rows
# plus the two 10 um halos
set fft_channel       400.0
set acc_channel       200.0
set west_tower {
  bs0    *u_bs0*    RM_IHPSG13_1P_512x64_c2_bm_bist  MX
  bs1    *u_bs1*    RM_IHPSG13_1P_512x64_c2_bm_bist  R0
  bs2    *u_bs2*    RM_IHPSG13_1P_512x64_c2_bm_bist  MX
  bs3    *u_bs3*    RM_IHPSG13_1P_512x64_c2_bm_bist  R0
}
set east_tower {
  fft0   *u_fft0*   RM_IHPSG13_2P_256x32_c2_bm_bist  MX
  fft1   *u_fft1*   RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  acc_re *u_acc_re* RM_IHPSG13_2P_512x32_c2_bm_bist  MX
  acc_im *u_acc_im* RM_IHPSG13_2P_512x32_c2_bm_bist  R0
}

# Channel mouths face the middle column
set mouth_depth       60.0
set mouth_density     70

# Pins by edge
set pins_west         {clk_smp rst_smp_n smp_*}
set pins_north        {clk_core rst_core_n hclk hresetn h* irq}
set pins_south        {scan_en test_mode scan_in* scan_out*}
set pin_layer_hor     Metal3
set pin_layer_ver     Metal4

# Signal layers and tracks
set signal_layers     Metal1-Metal5
set track_x_pitch     0.48
set track_y_pitch     0.42

# ============================================================================
# Scan
# ============================================================================

# One chain group per clock domain, so no chain needs a lockup latch
set scan_chains {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_core
  4 clk_core
  5 clk_core
  6 clk_smp
  7 hclk
}

# Serpentine band height for the chain order
set scan_band         40.0

# ============================================================================
# Spare cells
# ============================================================================

# Clusters for the revision B change: the early exit register and its read
# path in the register block, the stop and skip in the sequencer, the
# threshold comparison at the detector, and the hold in the issue stage.
# Every flop has a load-enable mux beside it.
set spare_clusters {
  regs       u_regs.*          10
  sequencer  u_sequencer.*      4
  detector   u_detector.*       4
  issue      u_fft.u_issue.*    2
}
set spare_flop        sg13g2_sdfrbpq_1
set spare_clock_port  clk_core
set spare_enable_mux  sg13g2_mux2_1
set spare_gates {
  sg13g2_nand2_1  2
  sg13g2_nor2_1   2
  sg13g2_inv_1    2
  sg13g2_xnor2_1  2
  sg13g2_a21oi_1  1
  sg13g2_o21ai_1  1
}

# ============================================================================
# Power grid
# ============================================================================

# Metal5 straps sit 5.5 rows up, mid-row and clear of the rails, because a
# strap over a rail blocks the rail's via stack to TopMetal1.
set rail_width        0.44
set core_m5_width     2.2
set core_m5_pitch     75.6
set core_m5_offset    20.79
set core_tm1_width    5.0
set core_tm1_pitch    75.6
set core_tm1_offset   18.9
set macro_m5_width    2.2
set macro_m5_pitch    40.0
set macro_m5_offset   10.0

# ============================================================================
# Placement
# ============================================================================

set place_density     0.70
set place_pad         1

# Longest net that repair after placement leaves unbuffered, 0 for none (um)
set repair_max_wire   0

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the clock nets too
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  120
set clock_gate_cell      sg13g2_slgcp_1

# Fewest registers in a region that get a gate clone of their own, 0 for
# a clone in every region
set gate_clone_min_sinks 0

# Macro clock pins hang on an early branch of clk_core, about 0.7 ns ahead
# of the registers at the slow corner, each behind a buffer of its own
set macro_clock_pins     {A_CLK B_CLK}
set macro_clock_buffer   sg13g2_buf_8
set macro_clock_lead     0.7
set macro_clock_window   0.15

# Tree nets tried for each macro buffer. Three left u_acc_im 1.07 ns ahead
# after routing in run 13.
set macro_clock_candidates 8

# Delay buffers added at global route to a macro that leads too far
set macro_clock_pad        sg13g2_buf_2
set macro_clock_pad_rounds 4

# ============================================================================
# Timing repair
# ============================================================================

set setup_margin         0.05
set hold_margin          0.08

# Electrical margins in percent, over the slow corner's scaled estimate,
# for the gap to routed wires and the antenna diodes added after repair
set repair_slew_margin   10
set repair_cap_margin    15

# Flops whose OR is the FFT issue hold, reported for its setup slack
set hold_network_flops {
  u_fft.u_issue.waiting$*
  u_fft.u_issue.pace$*
  u_fft.u_issue.comb_gate$*
  u_fft.u_issue.comb_busy_q$*
  u_fft.u_issue.issuing$*
  u_sequencer.stop$*
}

# ============================================================================
# Routed repair
# ============================================================================

# Rounds of the timing ECO stage: repair, reroute, extract, judge again
set fix_rounds           2

# A net still over slew or capacitance on routed wires gets a buffer for
# its loads farther than this from the driver, half-way to them (um)
set fix_split_reach      100
set fix_split_buffer     sg13g2_buf_4

# Sign-off must read every slew and capacitance at least 5% inside its
# limit, so a pin within 7% of it on the flow's extraction is repaired too
set fix_electrical_margin 7

# Macro clock leads measured by the clock report after routing. A macro
# over the slow trim point or under the fast one is moved towards the slow
# target by a delay cell, a clock buffer size, one delay cell less, or one
# of the nearest tree nets within reach (um) whose driver keeps its fanout
# limit. The slow and fast targets of the report leave a band of about
# 0.68 to 0.88 ns at the slow corner, and the target is its middle.
set macro_trim_slow      0.88
set macro_trim_slow_low  0
set macro_trim_fast      0.27
set macro_trim_target    0.78
set macro_trim_cells     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1}
set macro_trim_buffers   {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_trim_wire_slow 0.0004
set macro_trim_wire_fast 0.0002
set macro_trim_reach     400

# A move to a tree net together with a delay cell is tried too
set macro_trim_combine   0
set macro_trim_fanout    8

# ============================================================================
# Routing
# ============================================================================

# Metal1 carries the rails and cell pins only
set route_layers         Metal2-Metal5

# Crowding Metal2 slows detailed routing most, so it keeps the most room.
# The channel mouths between the macro pairs are the narrowest passages,
# and larger cuts overflowed there. Metal4 and Metal5 keep 5%, because the
# incremental route of setup repair stopped on GRT-0232 at 10% (run 16).
set route_adjustments {
  Metal2 0.40
  Metal3 0.30
  Metal4 0.05
  Metal5 0.05
}
set antenna_iterations   5
set post_antenna_rounds  2
set antenna_margin       10
set antenna_rounds       3

# A macro input counts as protected by a diode within 40 um of its pin,
# where legalization leaves it. Forty microns of Metal2 add about 40 to an
# antenna ratio whose limit is 200.
set macro_diode          sg13g2_antennanp
set macro_diode_reach    40

set reroute_attempts     4

# Decap cells break Metal1 rules beside some cells, so fill only
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Level
# ============================================================================

# A derivative level changes settings of the stages above in a file of its
# own, read last
set level_settings [file join [file dirname [info script]] levels $flow_level.tcl]
if {$flow_level ne "xcor"} {
  source $level_settings
}
