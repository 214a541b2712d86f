# ----------------------------------------------------------------------------
# floorplan.tcl  Die, macro towers, channel mouths and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# ============================================================================
# Netlist
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty $lib
}
read_verilog $build_dir/1_synth.v
link_design $design_top

# Buffers from the delay mapping are rebuilt by repair_design after placement
remove_buffers

# One tie cell for each tied pin, counted in the area below
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Die and core
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_lx     [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly     [expr {ceil($core_margin / $row_height) * $row_height}]
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]
set die_ux      [expr {$core_ux + $core_lx}]
set die_uy      [expr {$core_uy + $core_ly}]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site      CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Core as snapped to rows and sites
set core_box [$block getCoreArea]
set core_lx  [expr {double([$core_box xMin]) / $dbu}]
set core_ly  [expr {double([$core_box yMin]) / $dbu}]
set core_ux  [expr {double([$core_box xMax]) / $dbu}]
set core_uy  [expr {double([$core_box yMax]) / $dbu}]

# ============================================================================
# Macro towers
# ============================================================================

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

# Gaps between macro edges going north: a shared channel between a pair,
# the back gap between two pairs
proc stack_tower {tower x_edge side gaps} {
  global core_ly row_height site_width dbu
  set y $core_ly
  set placed {}
  foreach {role pattern master orient} $tower gap [concat {0} $gaps] {
    set inst   [find_macro $pattern $master]
    set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {$core_ly + ceil(($y + $gap - $core_ly) / $row_height - 1e-6) * $row_height}]
    if {$side eq "west"} {
      set x $x_edge
    } else {
      set x [expr {$x_edge - ceil($width / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $role [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set y [expr {$y + $height}]
  }
  return $placed
}

set west_boxes [stack_tower $west_tower $core_lx west \
  [list $bs_channel $macro_back_gap $bs_channel]]
set east_boxes [stack_tower $east_tower $core_ux east \
  [list $fft_channel $macro_back_gap $acc_channel]]

foreach {role box} [concat $west_boxes $east_boxes] {
  if {[lindex $box 3] > $core_uy} {
    error "floorplan: macro $role ends at [lindex $box 3] um, above the core at $core_uy um"
  }
}

# Rows stop a halo short of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Channel mouths
# ============================================================================

# The placers treat a partial blockage as a full one, so the mouth density is
# kept by blocking whole rows instead: a few rows in every group of ten.
proc mouth_blockage {boxes lower upper edge} {
  global mouth_depth mouth_density core_ly row_height dbu
  set block [ord::get_db_block]
  set y_low  [lindex [dict get $boxes $lower] 3]
  set y_high [lindex [dict get $boxes $upper] 1]
  set x_low  [expr {round(($edge - $mouth_depth) * $dbu)}]
  set x_high [expr {round(($edge + $mouth_depth) * $dbu)}]
  set blocked [expr {round(10 * (100 - $mouth_density) / 100.0)}]
  set row [expr {int(ceil(($y_low - $core_ly) / $row_height))}]
  while {$core_ly + ($row + 1) * $row_height <= $y_high} {
    if {$row % 10 < $blocked} {
      set y1 [expr {round(($core_ly + $row * $row_height) * $dbu)}]
      set y2 [expr {round(($core_ly + ($row + 1) * $row_height) * $dbu)}]
      odb::dbBlockage_create $block $x_low $y1 $x_high $y2
    }
    incr row
  }
}

set west_edge [lindex [dict get $west_boxes bs0] 2]
set east_edge [lindex [dict get $east_boxes fft0] 0]
mouth_blockage $west_boxes bs0 bs1 $west_edge
mouth_blockage $west_boxes bs2 bs3 $west_edge
mouth_blockage $east_boxes fft0 fft1 $east_edge
mouth_blockage $east_boxes acc_re acc_im $east_edge

# ============================================================================
# Pins
# ============================================================================

# Ports in the order of the pin rows, buses kept together
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    foreach name [lsort -dictionary $matched] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Pins evenly spread over a span of one edge, each centred on a track
proc spread_pins {names edge layer low high} {
  global die_ux die_uy track_x_pitch track_y_pitch
  set pitch [expr {$edge in {left right} ? $track_y_pitch : $track_x_pitch}]
  set step  [expr {($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    set along [expr {round($position / $pitch) * $pitch}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list $die_ux $along] }
      bottom { set location [list $along 0] }
      top    { set location [list $along $die_uy] }
    }
    set size [expr {$edge in {left right} ? {2.0 0.2} : {0.2 2.0}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

set west_top [lindex [dict get $west_boxes bs3] 3]
set mid_low  [expr {$west_edge + $macro_halo}]
set mid_high [expr {$east_edge - $macro_halo}]

spread_pins [ordered_ports $pins_west] left $pin_layer_hor [expr {$west_top + $macro_halo}] $core_uy
spread_pins [ordered_ports $pins_north] top $pin_layer_ver $mid_low $mid_high
spread_pins [ordered_ports $pins_south] bottom $pin_layer_ver $mid_low $mid_high

# ============================================================================
# Results
# ============================================================================

file mkdir $report_dir
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "%-22s %12.1f" "cell area um2" $cell_area]
puts $handle [format "%-22s %12.1f" "macro area um2" $macro_area]
puts $handle [format "%-22s %12.1f" "core width um" $core_width]
puts $handle [format "%-22s %12.1f" "core height um" $core_height]
puts $handle [format "%-22s %12.3f" "utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach {role box} [concat $west_boxes $east_boxes] {
  puts $handle [format "%-22s %9.2f %9.2f %9.2f %9.2f" $role {*}$box]
}
close $handle

write_db $build_dir/2_floorplan.odb
