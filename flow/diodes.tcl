# ----------------------------------------------------------------------------
# diodes.tcl  Antenna diodes at the macro inputs
# ----------------------------------------------------------------------------

# check_antennas does not see the metal and gates inside a macro, and the
# kit's deck counts a driver on every layer once any layer joins it, so a
# macro input net can break the ratio in the GDS while both pass. Every
# input of a macro that logic drives therefore gets a diode in the first row
# in front of its pin. A tied input needs none, since its tie cell stands
# beside the pin.
proc macro_input_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Diodes on the pin's net within reach of the pin, in microns
proc pin_diodes {iterm master reach} {
  set block [[$iterm getInst] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set pin   [$iterm getBBox]
  set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set diodes {}
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[$inst getMaster] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set dx  [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy  [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    if {$dx + $dy <= $reach * $dbu} {
      lappend diodes $inst
    }
  }
  return $diodes
}

# Macro inputs with no diode within reach
proc bare_macro_inputs {block master reach} {
  set bare {}
  foreach iterm [macro_input_pins $block] {
    if {![llength [pin_diodes $iterm $master $reach]]} {
      lappend bare "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $bare
}

# A diode for each macro input without one, set down in the first row past
# the halo and left to detailed_placement to legalize
proc place_macro_diodes {block master halo reach} {
  set dbu    [$block getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  set index  0
  while {[$block findInst "macro_diode_$index"] ne "NULL"} {
    incr index
  }
  set added 0
  foreach iterm [macro_input_pins $block] {
    if {[llength [pin_diodes $iterm $master $reach]]} {
      continue
    }
    set macro [[$iterm getInst] getBBox]
    set pin   [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
      set y [expr {[$macro yMin] - round($halo * $dbu) - $height}]
    } else {
      set y [expr {[$macro yMax] + round($halo * $dbu)}]
    }
    set diode [odb::dbInst_create $block $master "macro_diode_$index"]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr index
    incr added
  }
  return $added
}
