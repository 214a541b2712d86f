# ----------------------------------------------------------------------------
# rc.tcl  Wire parasitics for placement and global-route estimates
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Layer values per um, as the platform gives them, except that Metal4 and
# Metal5 take Metal3's. The extraction rules give the three layers the same
# resistance and capacitance at equal width and spacing, where the platform's
# estimate gives Metal5 half of Metal3's capacitance. Metal5 is the only
# layer across the macros, so long channel-to-channel nets were about 1.75
# times heavier after routing than estimated (run 13).
set layer_rc {
  Metal1  8.54576E-03  1.0E-10
  Metal2  2.53519E-03  1.69121E-04
  Metal3  1.54329E-03  1.82832E-04
  Metal4  1.54329E-03  1.82832E-04
  Metal5  1.54329E-03  1.82832E-04
}
set wire_rc_signal {2.07259E-03 1.73072E-04}
set wire_rc_clock  {2.48603E-03 1.44812E-04}

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one (rc_corner_scale), so the estimates do the same. A
# session with one corner gets the slow values, since it repairs setup and
# electrical limits.
set rc_corners {}
foreach {corner scale} $rc_corner_scale {
  if {[sta::find_scene $corner] ne "NULL"} {
    lappend rc_corners $corner $scale
  }
}
if {![llength $rc_corners]} {
  set rc_corners [list {} [dict get $rc_corner_scale slow]]
}

foreach {corner scale} $rc_corners {
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
  set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] \
    -capacitance [expr {[lindex $wire_rc_signal 1] * $scale}] {*}$corner_option
  set_wire_rc -clock -resistance [lindex $wire_rc_clock 0] \
    -capacitance [expr {[lindex $wire_rc_clock 1] * $scale}] {*}$corner_option
}
