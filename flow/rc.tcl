# ----------------------------------------------------------------------------
# rc.tcl  Wire parasitics for placement and global-route estimates
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The extraction rules give Metal4 and Metal5 the same resistance and
# capacitance per length as Metal3 at equal width and spacing, where the
# platform's estimate gives Metal5 half of Metal3's capacitance. Metal5 is the
# only layer across the macros, so long channel-to-channel nets were about
# 1.75 times heavier after routing than estimated (run 13). Both layers take
# Metal3's values here.
set_layer_rc -layer Metal4 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal5 -resistance 1.54329E-03 -capacitance 1.82832E-04
