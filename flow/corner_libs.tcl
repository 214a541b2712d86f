# ----------------------------------------------------------------------------
# corner_libs.tcl  Liberty files of one corner
# ----------------------------------------------------------------------------

# Expects corner. The macros' fast view is characterized at -55 C.
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_corner macro_corner

set corner_lib_files [list $platform_lib/sg13g2_stdcell_${cell_corner}.lib]
foreach master $macro_masters {
  lappend corner_lib_files $kit_ref/sg13g2_sram/lib/${master}_${macro_corner}.lib
}
