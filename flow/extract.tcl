# ----------------------------------------------------------------------------
# extract.tcl  Routed parasitics scaled as sign-off scales them
# ----------------------------------------------------------------------------

# Expects spef_base. The rules are nominal, and sign-off multiplies their
# capacitance by 1.12 at the slow corner and by 0.88 at the fast one, so each
# corner reads its own scaled copy.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef_base.spef

set handle [open $spef_base.spef]
set spef_text [read $handle]
close $handle
foreach {corner scale} $rc_corner_scale {
  set handle [open ${spef_base}_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $handle
  read_spef -corner $corner ${spef_base}_$corner.spef
}
unset spef_text
