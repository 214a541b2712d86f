# ----------------------------------------------------------------------------
# image.tcl  Layout picture of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

read_db $build_dir/8_final.odb

# Supply straps and fill hidden, so that the towers and the cell spread show
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $build_dir/reports/final.png
