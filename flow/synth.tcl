# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis onto scan flops
# ----------------------------------------------------------------------------

yosys -import
source [file join [file dirname [info script]] config.tcl]
file mkdir $report_dir

# ============================================================================
# Read
# ============================================================================

read_liberty -lib $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty -lib $lib
}
read_slang -j $thread_count --top $design_top -G FFT_WIDTH=$fft_width {*}$::env(FLOW_SOURCES)
hierarchy -check -top $design_top

# ============================================================================
# Generic synthesis
# ============================================================================

# Carry chains become Kogge-Stone prefix trees. The default ripple form of a
# 32-bit accumulator add alone takes most of the clk_core period.
synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check -extra-map $adder_map
chformal -remove

# Flop names
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# ============================================================================
# Mapping
# ============================================================================

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Flops, only the two plain ones
set flop_dont_use $dont_use_args
foreach cell {sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib_slow {*}$flop_dont_use
opt

# Logic, mapped for delay
setundef -zero
set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib_slow {*}$dont_use_args -constr $abc_constraints -D $abc_period_ps
splitnets
opt_clean -purge

# ============================================================================
# Scan flops
# ============================================================================

# Every flop becomes its scan twin with SCE on scan_en. SCD loops back to the
# flop's own Q until the chains are stitched, so no tie cell is spent on it.
set handle [open $build_dir/scan_map.v w]
foreach {plain scan} $scan_flop_map {
  set outputs [expr {$plain eq "sg13g2_dfrbp_1" ? "Q, Q_N" : "Q"}]
  set pass_qn [expr {$plain eq "sg13g2_dfrbp_1" ? ", .Q_N(Q_N)" : ""}]
  puts $handle "module $plain (input CLK, input D, input RESET_B, output $outputs);"
  puts $handle "  $scan _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(Q), .Q(Q)$pass_qn);"
  puts $handle "endmodule"
}
close $handle
techmap -map $build_dir/scan_map.v
yosys cd $design_top
foreach path [split [string trim [tee -q -s result.string select -list t:sg13g2_sdfrbp*]] "\n"] {
  set cell [lindex [split $path /] end]
  connect -nomap -port $cell SCE $scan_enable_port
}
yosys cd ..

# ============================================================================
# Finish
# ============================================================================

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Cell counts with and without buffers and ties
set libs [list -liberty $cell_lib_slow]
foreach lib $macro_libs_slow {
  lappend libs -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$libs
tee -q -o $report_dir/synth_stat_logic.txt stat {*}$libs t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
tee -q -o $report_dir/synth_check.txt check
