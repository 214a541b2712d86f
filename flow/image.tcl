# ----------------------------------------------------------------------------
# image.tcl  Placed layout picture
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/4_place.odb

# Supply straps hidden, so that the towers and the cell spread show
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/reports/place.png
