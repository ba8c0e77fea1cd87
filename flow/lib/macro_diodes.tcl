# Antenna diodes at hardened blocks: the SRAMs in the partition and the
# partitions at the top.
#
# The router's antenna check sees a block's pins through the block's LEF
# alone. The antenna rule on the GDS counts the metal and the gates inside
# the block too, and counts a driver or a diode only from the metal that
# joins it to the gate: at the top, a partition's output driver that only
# a higher metal joins protects none of the top's gates on a lower one. An
# SRAM's own wire takes up to 41% of the limit behind its input pins. So
# each signal input of a block has a diode beside it, and, where the level
# asks for it (macro_diode_outputs), so has each gate that a block's output
# drives. A diode within macro_diode_reach um of the pin or gate counts.
# Every stage that adds cells after the diodes (hold repair at global
# route, the ECO rounds) adds the diodes that its cells need, through
# add_macro_diodes.

# The pins that need a diode: a list of {pin net} with each signal input of
# a block and, with outputs set, each gate input that a block's output
# drives.
proc macro_diode_pins {outputs} {
  global antenna_diode
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend found [list $iterm $net]
      } elseif {$outputs && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $antenna_diode} {
            lappend found [list $load $net]
          }
        }
      }
    }
  }
  return $found
}

# Distance in um from a pin to the nearest diode on its net, inf for none.
proc nearest_diode {pin net} {
  global antenna_diode
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$pin getAvgXY] - x y
  set nearest inf
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $antenna_diode} {
      lassign [$other getAvgXY] - diode_x diode_y
      set nearest [expr {min($nearest, (abs($diode_x - $x) + abs($diode_y - $y)) / double($units))}]
    }
  }
  return $nearest
}

# Adds a diode, placed but not legalized, for each pin of macro_diode_pins
# without one in reach: outside the block's edge nearest a block input,
# past the halo, or on a gate's own place. Returns the number added.
proc add_macro_diodes {prefix} {
  global antenna_diode macro_diode_reach macro_diode_outputs macro_halo
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo_x 0
  set halo_y 0
  if {[info exists macro_halo]} {
    set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
    set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
  }
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set added 0
  foreach entry [macro_diode_pins $macro_diode_outputs] {
    lassign $entry pin net
    if {[nearest_diode $pin $net] <= $macro_diode_reach} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lassign [$pin getAvgXY] - x y
      set to_west [expr {$x - [$box xMin]}]
      set to_east [expr {[$box xMax] - $x}]
      set to_south [expr {$y - [$box yMin]}]
      set to_north [expr {[$box yMax] - $y}]
      set least [expr {min($to_west, $to_east, $to_south, $to_north)}]
      if {$least == $to_south} {
        set y [expr {[$box yMin] - $halo_y - 2 * $row_height}]
      } elseif {$least == $to_north} {
        set y [expr {[$box yMax] + $halo_y + $row_height}]
      } elseif {$least == $to_west} {
        set x [expr {[$box xMin] - $halo_x - [$diode_master getWidth]}]
      } else {
        set x [expr {[$box xMax] + $halo_x}]
      }
    } else {
      lassign [$inst getLocation] x y
    }
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    set diode [odb::dbInst_create $block $diode_master ${prefix}_$index]
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr index
    incr added
  }
  return $added
}

# Writes STAGE_diodes.rpt and stops the run if a pin of macro_diode_pins has
# no diode in reach.
proc check_macro_diodes {stage} {
  global report_dir macro_diode_reach macro_diode_outputs
  set inputs 0
  set gates 0
  set farthest 0.0
  set missing {}
  foreach entry [macro_diode_pins $macro_diode_outputs] {
    lassign $entry pin net
    if {[[[$pin getInst] getMaster] isBlock]} {
      incr inputs
    } else {
      incr gates
    }
    set nearest [nearest_diode $pin $net]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    if {$nearest == inf} {
      lappend missing "$name: no diode on [$net getName]"
    } elseif {$nearest > $macro_diode_reach} {
      lappend missing [format "%s: diode %.1f um away on %s" $name $nearest [$net getName]]
    } else {
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  set handle [open $report_dir/${stage}_diodes.rpt w]
  puts $handle [format "block input pins %d, gates driven by block outputs %d, farthest diode %.1f um (reach %s um)" \
    $inputs $gates $farthest $macro_diode_reach]
  puts $handle "missing [llength $missing]"
  foreach line $missing {
    puts $handle "  $line"
  }
  close $handle
  puts [exec cat $report_dir/${stage}_diodes.rpt]
  if {[llength $missing]} {
    utl::error FLW 326 "[llength $missing] block pins or gates without their diode, see $report_dir/${stage}_diodes.rpt"
  }
}
