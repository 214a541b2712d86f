# ----------------------------------------------------------------------------
# extract_copy.tcl  Routed parasitics of a database copy
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)

set spef_base $::env(FLOW_SPEF_BASE)
source [file join [file dirname [info script]] extract.tcl]
