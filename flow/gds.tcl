# ----------------------------------------------------------------------------
# gds.tcl  Final DEF for the GDS stream-out
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $::env(FLOW_ODB)

file mkdir $build_dir/gds
write_def $build_dir/gds/8_final.def
