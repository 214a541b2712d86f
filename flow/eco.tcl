# ----------------------------------------------------------------------------
# eco.tcl  Early-exit ECO on revision A's final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set eco_dir    $::env(FLOW_ECO)
set report_dir $eco_dir/reports
file mkdir $report_dir

define_corners slow fast
foreach lib [concat $cell_lib_slow $macro_libs_slow] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_lib_fast $macro_libs_fast] {
  read_liberty -corner fast $lib
}
read_db $build_dir/8_final.odb

set ::flow_test_free   1
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $rc_script
set_routing_layers -signal $route_layers -clock $route_layers
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Patch synthesis
# ============================================================================

set patch_source [file join [file dirname [info script]] .. eco xcor_revb_eco.v]
set patch_blif   $eco_dir/eco_patch.blif
set dont_use_args {}
foreach cell $dont_use_cells {
  append dont_use_args " -dont_use $cell"
}
set handle [open $eco_dir/eco_patch.ys w]
puts $handle "read_liberty -lib $cell_lib_slow"
puts $handle "read_verilog -sv $patch_source"
puts $handle "synth -top xcor_revb_eco -flatten"
puts $handle "abc -liberty $cell_lib_slow$dont_use_args -D $abc_period_ps"
puts $handle "opt_clean -purge"
puts $handle "tee -o $report_dir/eco_patch_stat.txt stat -liberty $cell_lib_slow"
puts $handle "write_blif -cname $patch_blif"
close $handle
file mkdir $eco_dir/logs
exec yosys -q -l $eco_dir/logs/eco_patch.log -s $eco_dir/eco_patch.ys >@ stdout 2>@ stderr

# Cells as {name master {pin net ...}}, and the outputs that only repeat an
# input
set handle [open $patch_blif]
set text [string map {"\\\n" " "} [read $handle]]
close $handle
set patch_cells  {}
set patch_alias  [dict create]
set patch_inputs {}
set patch_outputs {}
set lines [split $text "\n"]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set words [regexp -all -inline {\S+} [lindex $lines $index]]
  switch -- [lindex $words 0] {
    .inputs {
      lappend patch_inputs {*}[lrange $words 1 end]
    }
    .outputs {
      lappend patch_outputs {*}[lrange $words 1 end]
    }
    .subckt {
      set pins {}
      foreach pair [lrange $words 2 end] {
        lappend pins {*}[split $pair =]
      }
      set name "cell_[llength $patch_cells]"
      set next [regexp -all -inline {\S+} [lindex $lines [expr {$index + 1}]]]
      if {[lindex $next 0] eq ".cname" && [string match u_* [lindex $next 1]]} {
        set name [string range [lindex $next 1] 2 end]
      }
      lappend patch_cells [list $name [lindex $words 1] $pins]
    }
    .names {
      if {[llength $words] == 3 && [string trim [lindex $lines [expr {$index + 1}]]] eq "1 1"} {
        dict set patch_alias [lindex $words 2] [lindex $words 1]
      }
    }
  }
}
puts "eco: patch of [llength $patch_cells] cells"

# ============================================================================
# Anchors
# ============================================================================

# Registers by their RTL name, which synthesis keeps ahead of the first $
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    set name [string range $name 0 [expr {$cut - 1}]]
  }
  dict lappend registers $name $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  set insts [dict get $::registers $name]
  if {[llength $insts] != 1} {
    error "eco: register $name has [llength $insts] flops"
  }
  return [lindex $insts 0]
}

# Patch ports on revision A registers. A bus port's bit i is bit i of the
# register.
set register_ports [dict create]
foreach {port register_name pin} {
  reg_valid           u_ahb_bridge.reg_valid        Q
  reg_write           u_ahb_bridge.reg_write        Q
  reg_addr            u_ahb_bridge.reg_addr         Q
  reg_wdata           u_ahb_bridge.reg_wdata        Q
  response_current    u_ahb_bridge.response_rdata   D
  response_next       u_ahb_bridge.response_rdata   D
  search_start        u_regs.search_start           Q
  owner               u_capture.owner               Q
  state               u_sequencer.state             Q
  state_current       u_sequencer.state             D
  state_next          u_sequencer.state             D
  hyp_index           u_sequencer.hyp_index         Q
  hyp_index_current   u_sequencer.hyp_index         D
  hyp_index_next      u_sequencer.hyp_index         D
  stop                u_sequencer.stop              Q
  det_search_done     u_detector.det_search_done    Q
  det_peak_code       u_detector.det_peak_code      Q
} {
  dict set register_ports $port [list $register_name $pin]
}

# Spare flops that take the new registers, each with a register whose reset
# it must share
set spare_ports [dict create]
foreach {port flop_name reset_like} {
  exit_enable         spare_regs_flop_0        u_regs.search_start
  exit_threshold[0]   spare_regs_flop_1        u_regs.search_start
  exit_threshold[1]   spare_regs_flop_2        u_regs.search_start
  exit_threshold[2]   spare_regs_flop_3        u_regs.search_start
  exit_threshold[3]   spare_regs_flop_4        u_regs.search_start
  exit_threshold[4]   spare_regs_flop_5        u_regs.search_start
  exit_threshold[5]   spare_regs_flop_6        u_regs.search_start
  exit_threshold[6]   spare_regs_flop_7        u_regs.search_start
  exit_threshold[7]   spare_regs_flop_8        u_regs.search_start
  early_exit          spare_sequencer_flop_0   u_sequencer.stop
} {
  dict set spare_ports $port [list $flop_name $reset_like]
}

# Repair buffers and hold delay cells pass a signal on unchanged
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The source of a net through buffers, for comparing resets
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    return "port [$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [net_source [[$inst findITerm A] getNet]]
    }
    return "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  error "eco: net [$net getName] has no driver"
}

# Each port bit gets a role: an existing net that the patch reads ("net"),
# or a pin that the patch drives in place of its present net ("pin")
set port_net   [dict create]
set port_pin   [dict create]
set port_place [dict create]
set spare_flops {}
set used_ports {}
foreach cell $patch_cells {
  foreach {pin net} [lindex $cell 2] {
    if {[lsearch -exact $patch_inputs $net] >= 0 || [lsearch -exact $patch_outputs $net] >= 0} {
      lappend used_ports $net
    }
  }
}
set used_ports [lsort -unique $used_ports]

foreach port $used_ports {
  if {![regexp {^([a-z_]+)(\[(\d+)\])?$} $port -> base -> bit]} {
    error "eco: patch port $port is not a name or a bit"
  }
  set output [expr {[lsearch -exact $patch_outputs $port] >= 0}]
  if {$base eq "seq_stop"} {
    continue
  }

  set register_port [regsub {_next} $port {}]
  if {[dict exists $spare_ports $register_port]} {
    lassign [dict get $spare_ports $register_port] flop_name reset_like
    set anchor [find_inst $flop_name]
    set data [[$anchor findITerm D] getNet]
    if {$data eq "NULL" || [$data getName] ne "${flop_name}_low"} {
      error "eco: $flop_name is not a free spare"
    }
    set reset_source [net_source [[$anchor findITerm RESET_B] getNet]]
    set reference [net_source [[[register $reset_like] findITerm RESET_B] getNet]]
    if {$reset_source ne $reference} {
      error "eco: $flop_name is reset from $reset_source, $reset_like from $reference"
    }
    lappend spare_flops $anchor
    set pin [expr {$output ? "D" : "Q"}]
  } elseif {[dict exists $register_ports $base]} {
    lassign [dict get $register_ports $base] register_name pin
    if {$bit ne ""} {
      append register_name "\[$bit\]"
    }
    set anchor [register $register_name]
  } else {
    error "eco: patch port $port has no anchor"
  }

  set iterm [$anchor findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$anchor getName]/$pin is not connected"
  }
  if {$output} {
    dict set port_pin $port $iterm
  } else {
    dict set port_net $port [$iterm getNet]
  }
  dict set port_place $port [inst_centre $anchor]
}

# An output that no cell drives must repeat its own present value
foreach port $patch_outputs {
  if {[lsearch -exact $used_ports $port] >= 0} {
    continue
  }
  set current [regsub {_next} $port {_current}]
  if {![dict exists $patch_alias $port] || [dict get $patch_alias $port] ne $current} {
    error "eco: patch output $port is neither driven nor kept"
  }
}

# ============================================================================
# Issue hold loads
# ============================================================================

# The stop flop feeds the sequencer, the start and load steps of every unit
# and the issue hold. Only loads whose logic ends in the issue stage alone
# move to seq_stop. A buffer whose loads all move goes along as a whole.
proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set cone_ends [dict create]
proc cone_ends {inst} {
  set name [$inst getName]
  if {[dict exists $::cone_ends $name]} {
    return [dict get $::cone_ends $name]
  }
  dict set ::cone_ends $name {}
  if {[is_endpoint $inst]} {
    set ends [list [string map {\\ {}} $name]]
  } else {
    set ends {}
    set net [output_net $inst]
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        lappend ends "port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend ends {*}[cone_ends [$iterm getInst]]
        }
      }
    }
    set ends [lsort -unique $ends]
  }
  dict set ::cone_ends $name $ends
  return $ends
}

proc load_side {iterm} {
  set ends [cone_ends [$iterm getInst]]
  set issue 0
  set units {}
  foreach end $ends {
    if {[string match u_fft.u_issue.* $end]} {
      incr issue
    } else {
      lappend units [lindex [split $end .] 0]
    }
  }
  set units [lsort -unique $units]
  if {$issue == 0} {
    return keep
  }
  if {![llength $units]} {
    return move
  }
  # Start and load steps go to several units, the issue stage among them,
  # and stay on the abort stop
  foreach unit $units {
    if {$unit ni {u_fft u_sequencer}} {
      puts "eco: [[$iterm getInst] getName] feeds the issue stage among [join $units {, }] and stays"
      return keep
    }
  }
  error "eco: [[$iterm getInst] getName] feeds the issue stage and [join $units {, }] alike"
}

proc stop_loads {net} {
  set moves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      foreach inverted [stop_loads [output_net $inst]] {
        error "eco: inverted stop [$inst getName] reaches the issue stage"
      }
      continue
    }
    if {[is_buffer $inst]} {
      set below [stop_loads [output_net $inst]]
      set whole [llength $below]
      foreach load [[output_net $inst] getITerms] {
        if {[$load isInputSignal] && $load ni $below} {
          set whole 0
        }
      }
      if {$whole} {
        lappend moves $iterm
      } else {
        lappend moves {*}$below
      }
      continue
    }
    if {[load_side $iterm] eq "move"} {
      lappend moves $iterm
    }
  }
  return $moves
}

set stop_net   [dict get $port_net stop]
set stop_moves [stop_loads $stop_net]
if {![llength $stop_moves]} {
  error "eco: no load of [$stop_net getName] leads to the issue stage alone"
}
set xs 0
set ys 0
foreach iterm $stop_moves {
  lassign [inst_centre [$iterm getInst]] x y
  incr xs $x
  incr ys $y
  puts "eco: issue hold load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
dict set port_place seq_stop [list [expr {$xs / [llength $stop_moves]}] [expr {$ys / [llength $stop_moves]}]]

# ============================================================================
# Placement of the patch
# ============================================================================

# Each cell goes to the mean of the pins around it: fixed register pins and
# the other patch cells, solved by repeated averaging.
proc solve_places {places fixed} {
  for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach cell $::patch_cells {
      set name [lindex $cell 0]
      if {[dict exists $fixed $name]} {
        dict set next $name [dict get $fixed $name]
        continue
      }
      set xs 0.0
      set ys 0.0
      set count 0
      foreach {pin net} [lindex $cell 2] {
        foreach point [net_points $net $name $places] {
          set xs [expr {$xs + [lindex $point 0]}]
          set ys [expr {$ys + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set next $name [list [expr {$xs / $count}] [expr {$ys / $count}]]
      } else {
        dict set next $name [dict get $places $name]
      }
    }
    set places $next
  }
  return $places
}

proc net_points {net self places} {
  set points {}
  if {[dict exists $::port_place $net]} {
    lappend points [dict get $::port_place $net]
  }
  foreach name [dict get $::net_cells $net] {
    if {$name ne $self} {
      lappend points [dict get $places $name]
    }
  }
  return $points
}

set net_cells [dict create]
foreach cell $patch_cells {
  foreach {pin net} [lindex $cell 2] {
    dict lappend net_cells $net [lindex $cell 0]
  }
}

set xs 0
set ys 0
dict for {port place} $port_place {
  incr xs [lindex $place 0]
  incr ys [lindex $place 1]
}
set start [list [expr {$xs / [dict size $port_place]}] [expr {$ys / [dict size $port_place]}]]
set places [dict create]
foreach cell $patch_cells {
  dict set places [lindex $cell 0] $start
}
set places [solve_places $places [dict create]]

# Free spare gates of the patch's masters, taken nearest first within reach
set spare_reach [expr {150 * $dbu}]
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    lappend spare_gates [$inst getName]
  }
}
set spare_gates [lmap name [lsort $spare_gates] {$block findInst $name}]
set pairs {}
foreach cell $patch_cells {
  lassign $cell name master
  lassign [dict get $places $name] x y
  foreach spare $spare_gates {
    if {[[$spare getMaster] getName] ne $master} {
      continue
    }
    lassign [inst_centre $spare] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance <= $spare_reach} {
      lappend pairs [list $distance $name $spare]
    }
  }
}
set cell_spare [dict create]
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance name spare
  if {[dict exists $cell_spare $name] || [lsearch -exact $taken $spare] >= 0} {
    continue
  }
  dict set cell_spare $name $spare
  lappend taken $spare
}
set fixed [dict create]
dict for {name spare} $cell_spare {
  dict set fixed $name [inst_centre $spare]
}
set places [solve_places $places $fixed]

# ============================================================================
# Netlist edits
# ============================================================================

remove_fillers

proc cell_places {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]/[[$iterm getInst] getOrient]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_places $block]
set pins_before  [net_pins $block]

global_route -start_incremental

# New nets for the pins that the patch drives, the present nets for what it
# reads
set patch_nets [dict create]
dict for {port net} $port_net {
  dict set patch_nets $port $net
}
set tie_nets {}
dict for {port iterm} $port_pin {
  set net [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $port]"]
  set old [$iterm getNet]
  if {[string match spare_* [$old getName]]} {
    lappend tie_nets $old
  }
  $iterm disconnect
  $iterm connect $net
  dict set patch_nets $port $net
}
set net [odb::dbNet_create $block eco_seq_stop]
foreach iterm $stop_moves {
  $iterm disconnect
  $iterm connect $net
}
dict set patch_nets seq_stop $net

set used 0
set patch_insts {}
foreach cell $patch_cells {
  lassign $cell name master pins
  if {[dict exists $cell_spare $name]} {
    set inst [dict get $cell_spare $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if {$old ne "NULL" && [$iterm isInputSignal]} {
        lappend tie_nets $old
        $iterm disconnect
      }
    }
    incr used
  } else {
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL" || $master in $dont_use_cells} {
      error "eco: patch cell $name uses $master"
    }
    set inst [odb::dbInst_create $block $library_cell "eco_$name"]
    lassign [dict get $places $name] x y
    $inst setLocation [expr {int($x) - [$library_cell getWidth] / 2}] [expr {int($y) - [$library_cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  foreach {pin net_name} $pins {
    if {$net_name in {$false $true $undef}} {
      error "eco: patch cell $name has a constant on $pin"
    }
    if {![dict exists $patch_nets $net_name]} {
      if {[string match {$*} $net_name]} {
        set net_label "eco_net_[dict size $patch_nets]"
      } else {
        set net_label "eco_[string map {[ _ ] {}} $net_name]"
      }
      dict set patch_nets $net_name [odb::dbNet_create $block $net_label]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [dict get $patch_nets $net_name]
  }
  lappend patch_insts $inst
}

# Reused spares leave their tie cells without loads. Nets are taken in name
# order, because sorted handles follow memory addresses, which move with the
# thread count and the layout of the database.
foreach name [lsort -unique [lmap net $tie_nets {$net getName}]] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads == 0} {
    odb::dbNet_destroy $net
  }
}
incr used [llength [lsort -unique $spare_flops]]
puts "eco: [expr {[llength $patch_cells] - [dict size $cell_spare]}] cells added, $used spare cells used"

# ============================================================================
# Fanout
# ============================================================================

# Liberty's default fanout limit of 8 holds on every net that the patch
# loads. Past it, the patch loads farthest from the driver move behind a
# buffer of their own.
set fanout_limit  8
set fanout_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
foreach name [lsort -unique [lmap net [dict values $patch_nets] {$net getName}]] {
  set net    [$block findNet $name]
  set loads  {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  if {$driver eq ""} {
    error "eco: net [$net getName] has no cell driver"
  }

  lassign [inst_centre $driver] driver_x driver_y
  set keyed {}
  foreach iterm $loads {
    if {[$iterm getInst] in $patch_insts} {
      lassign [inst_centre [$iterm getInst]] x y
      lappend keyed [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $iterm]
    }
  }
  set excess [expr {[llength $loads] - $fanout_limit + 1}]
  if {[llength $keyed] < $excess} {
    error "eco: net [$net getName] has [llength $loads] loads, [llength $keyed] of them in the patch"
  }

  set buffer [odb::dbInst_create $block $fanout_buffer "eco_fanout_buffer_$buffers"]
  set branch [odb::dbNet_create $block "eco_fanout_$buffers"]
  set xs 0
  set ys 0
  foreach entry [lrange [lsort -real -decreasing -index 0 $keyed] 0 [expr {$excess - 1}]] {
    set iterm [lindex $entry 1]
    lassign [inst_centre [$iterm getInst]] x y
    incr xs $x
    incr ys $y
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation [expr {$xs / $excess - [$fanout_buffer getWidth] / 2}] [expr {$ys / $excess - [$fanout_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr buffers
}
puts "eco: $buffers fanout buffers"

# ============================================================================
# Legalization with every placed cell locked
# ============================================================================

# Only patch cells and antenna diodes may move, up to the fill
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# ============================================================================
# Routing the changes
# ============================================================================

set touched 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# Routing runs in a session of its own (eco_route.tcl) that reads this
# database afresh. Routed in the session that made the edits, the same
# edits gave different wires from run to run.
set handle [open $eco_dir/eco_state.tcl w]
puts $handle [list set cells_before $cells_before]
puts $handle [list set locked_names [lmap inst $locked {$inst getName}]]
puts $handle [list set touched $touched]
puts $handle [list set used $used]
puts $handle [list set stop_moved [llength $stop_moves]]
close $handle
write_guides $eco_dir/eco_edit.guide
write_db $eco_dir/eco_edit.odb
