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
# The top has no rows beside a partition, so a partition gives the inputs
# on its side edges (port_diode_edges) a diode of its own. Its abstract
# then gives such a pin a diffusion area, and the top leaves the pin out.
# Every stage that adds cells after the diodes (hold repair at global
# route, the ECO rounds) adds the diodes that its cells need, through
# add_macro_diodes.

# The pins that need a diode: a list of {pin net} with each signal input of
# a block and, with outputs set, each gate input that a block's output
# drives, and, with ports set, each input port of the level on an edge of
# port_diode_edges. With macro_diode_clocks 0 a block's clock pins are left
# out.
proc macro_diode_pins {outputs {ports 1}} {
  global antenna_diode macro_diode_clocks port_diode_edges
  set found {}
  set block [ord::get_db_block]
  if {$ports && [info exists port_diode_edges]} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      if {[port_edge $bterm] in $port_diode_edges} {
        lappend found [list $bterm $net]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[info exists macro_diode_clocks] && !$macro_diode_clocks &&
            [[$iterm getMTerm] getName] in [block_clock_pins [[$inst getMaster] getName]]} {
          continue
        }
        if {[[$iterm getMTerm] getName] in [block_diode_pins [[$inst getMaster] getName]]} {
          continue
        }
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

# The clock pins of a block master, from its timing view.
proc block_clock_pins {master} {
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    utl::error FLW 327 "no timing view of $master"
  }
  set clocks {}
  foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
    if {[get_property $port is_register_clock]} {
      lappend clocks [get_name $port]
    }
  }
  return $clocks
}

# The input pins of a partition that carry a diode of their own, from the
# diffusion area that the partition's abstract gives them. The abstract
# counts a diode there only where the pin's net stays on the pin's layer
# and below (flow/lib/abstract.tcl). The SRAMs' LEFs are not read this way.
proc block_diode_pins {master} {
  global partition_lef block_diode_pin_cache
  if {![info exists partition_lef] || $master ne [file rootname [file tail $partition_lef]]} {
    return {}
  }
  if {![info exists block_diode_pin_cache]} {
    set block_diode_pin_cache {}
    set handle [open $partition_lef]
    foreach line [split [read $handle] "\n"] {
      regexp {^\s*PIN\s+(\S+)} $line -> pin
      if {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        set pin_direction $direction
      }
      if {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area] && $area > 0 && $pin_direction eq "INPUT"} {
        lappend block_diode_pin_cache $pin
      }
    }
    close $handle
  }
  return $block_diode_pin_cache
}

# The die edge that a port's pin lies on: west, east, south, north, or
# inside.
proc port_edge {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}

# Location (dbu) and name of a pin of macro_diode_pins: an instance's pin or
# a port of the level.
proc diode_pin_location {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [[lindex [$pin getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$pin getAvgXY] - x y
  return [list $x $y]
}

proc diode_pin_name {pin} {
  if {[string match *dbBTerm* $pin]} {
    return "port [$pin getName]"
  }
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

# Distance in um from a pin to the nearest diode on its net, inf for none.
proc nearest_diode {pin net} {
  global antenna_diode
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [diode_pin_location $pin] x y
  set nearest inf
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $antenna_diode} {
      lassign [$other getAvgXY] - diode_x diode_y
      set nearest [expr {min($nearest, (abs($diode_x - $x) + abs($diode_y - $y)) / double($units))}]
    }
  }
  return $nearest
}

# Free row sites for diodes: each row's spans by origin y, the spans that
# placed cells hold, and the spans that fixed and locked cells and cells
# wider than 4 um hold. A diode held over a flop left that flop with no
# place in legalization (C16, a 16.8 um scan flop at the core's west edge).
proc diode_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    dict lappend rows $y [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  set taken [dict create]
  set held [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$box getDX] > 4 * [$block getDbUnitsPerMicron]}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex [$block getRows] 0] getSite] getHeight]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
      if {$fixed} {
        dict lappend held $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y [dict keys $rows] {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
        dict lappend held $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [list $rows $taken $held]
}

# The free site in row y nearest x for a cell of the given width, within
# reach (dbu), as {x y orientation}, or {} where there is none.
proc free_diode_site {rows_var taken_var x y width reach} {
  upvar $rows_var rows $taken_var taken
  if {![dict exists $rows $y]} {
    return {}
  }
  set best {}
  foreach span [dict get $rows $y] {
    lassign $span low high site orientation
    set start [expr {$low + round(double($x - $width / 2 - $low) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $low || $candidate + $width > $high} {
          continue
        }
        set free 1
        foreach held [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          if {$candidate < [lindex $held 1] && $candidate + $width > [lindex $held 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          if {$best eq "" || abs($candidate - $x) < abs([lindex $best 0] - $x)} {
            set best [list $candidate $y $orientation]
          }
          break
        }
      }
      if {$best ne ""} {
        break
      }
    }
  }
  return $best
}

# Adds a diode for each pin of macro_diode_pins without one in reach, and
# returns each new diode with 1 where it stands on a free site, else 0. A block input's diode goes on a free site outside
# the block's edge nearest the pin, past the halo, and a gate's on the
# gate's own place. An SRAM edge has up to 312 inputs, about 450 um of
# diodes, and legalization moved a third of them beyond reach when all
# stood in one row, while diodes held on their places over other cells
# left a flop that legalization could not place. So each edge's diodes take
# six rows in turn, each on the free site nearest its pin, and no cell
# moves for them. A diode that stands in a
# fence joins it, or legalization puts it outside (the delay table's pins
# face the north fence, and its diodes went 160 um away).
proc add_macro_diodes {prefix {ports 1}} {
  global antenna_diode macro_diode_reach macro_diode_outputs macro_halo
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set width [$diode_master getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo_x 0
  set halo_y 0
  if {[info exists macro_halo]} {
    set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
    set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
  }
  lassign [diode_rows] rows taken held
  set core [$block getCoreArea]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set added {}
  set turns [dict create]

  # spare diodes
  # Repair puts buffers ahead of block pins, and the diode placed beside a
  # pin then stays on the buffer's input net (156 of the partition's SRAM
  # inputs at global route). Such a diode, on a net with no pin that needs
  # it, is moved to the pin's net before a new one is added.
  set pins [macro_diode_pins $macro_diode_outputs $ports]
  set needed [dict create]
  foreach entry $pins {
    dict set needed [[lindex $entry 1] getName] 1
  }
  set spare_diodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode || ![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || ![dict exists $needed [$net getName]]} {
      lappend spare_diodes $inst
    }
  }

  foreach entry $pins {
    lassign $entry pin net
    if {[nearest_diode $pin $net] <= $macro_diode_reach} {
      continue
    }
    set port [string match *dbBTerm* $pin]
    set inst [expr {$port ? "" : [$pin getInst]}]
    lassign [diode_pin_location $pin] pin_x pin_y
    set nearest {}
    set distance inf
    foreach diode $spare_diodes {
      lassign [[$diode findITerm A] getAvgXY] - x y
      set span [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
      if {$span <= $macro_diode_reach && $span < $distance} {
        set nearest $diode
        set distance $span
      }
    }
    if {$nearest ne ""} {
      set iterm [$nearest findITerm A]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      set spare_diodes [lsearch -all -inline -not -exact $spare_diodes $nearest]
      continue
    }
    set site {}
    if {$port || [[$inst getMaster] isBlock]} {
      # A port is taken as a pin on the edge of a block that fills the
      # space between the die and the core, with no halo.
      if {$port} {
        set die [$block getDieArea]
        switch [port_edge $pin] {
          west {
            set box [list [$die xMin] $pin_y [$core xMin] $pin_y]
            set edge east
          }
          east {
            set box [list [$core xMax] $pin_y [$die xMax] $pin_y]
            set edge west
          }
          south {
            set box [list $pin_x [$die yMin] $pin_x [$core yMin]]
            set edge north
          }
          default {
            set box [list $pin_x [$core yMax] $pin_x [$die yMax]]
            set edge south
          }
        }
        set key "port $edge"
        set side_halo_x 0
        set side_halo_y 0
      } else {
        set rect [$inst getBBox]
        lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] box_west box_south box_east box_north
        set box [list $box_west $box_south $box_east $box_north]
        set to_west [expr {$pin_x - $box_west}]
        set to_east [expr {$box_east - $pin_x}]
        set to_south [expr {$pin_y - $box_south}]
        set to_north [expr {$box_north - $pin_y}]
        set least [expr {min($to_west, $to_east, $to_south, $to_north)}]
        set edge [expr {$least == $to_south ? "south" : $least == $to_north ? "north" : $least == $to_west ? "west" : "east"}]
        set key "[$inst getName] $edge"
        set side_halo_x $halo_x
        set side_halo_y $halo_y
      }
      lassign $box box_west box_south box_east box_north
      dict incr turns $key
      set first [dict get $turns $key]

      # the six nearest rows past the halo that reach the pin
      set x $pin_x
      set candidates {}
      foreach row_y [dict keys $rows] {
        if {$edge eq "south" && $row_y + $row_height > $box_south - $side_halo_y} {
          continue
        } elseif {$edge eq "north" && $row_y < $box_north + $side_halo_y} {
          continue
        } elseif {$edge in {west east} && abs($row_y - $pin_y) > 3 * $row_height} {
          continue
        }
        if {$edge in {west east}} {
          set x [expr {$edge eq "west" ? $box_west - $side_halo_x - $width : $box_east + $side_halo_x}]
        }
        foreach span [dict get $rows $row_y] {
          if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            lappend candidates [list [expr {abs($row_y - $pin_y)}] $row_y]
            break
          }
        }
      }
      set candidates [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 5] {lindex $entry 1}]

      # a site that no cell holds, else one that no fixed cell, diode or
      # wide cell holds
      foreach occupied {taken held} {
        for {set turn 0} {$turn < [llength $candidates] && $site eq ""} {incr turn} {
          set row_y [lindex $candidates [expr {($first + $turn) % [llength $candidates]}]]
          set side_reach [expr {round($macro_diode_reach * $units) - abs($row_y - $pin_y) - abs($x - $pin_x) - 2 * $row_height}]
          if {$side_reach >= 0} {
            set site [free_diode_site rows $occupied $x $row_y $width $side_reach]
          }
        }
      }
      set y [expr {[llength $candidates] ? [lindex $candidates 0] : $pin_y}]
    } else {
      lassign [$inst getLocation] x y
    }
    if {$site ne ""} {
      lassign $site x y orientation
    } else {
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    }
    set diode [odb::dbInst_create $block $diode_master ${prefix}_$index]
    if {$site ne ""} {
      $diode setOrient $orientation
    }
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {$site ne ""} {
      dict lappend taken $y [list $x [expr {$x + $width}]]
      dict lappend held $y [list $x [expr {$x + $width}]]
    }
    lappend added [list $diode [expr {$site ne ""}]]
    foreach group [$block getGroups] {
      if {[$group getRegion] eq "NULL"} {
        continue
      }
      set region [lindex [[$group getRegion] getBoundaries] 0]
      if {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]} {
        $group addInst $diode
        break
      }
    }
    incr index
  }
  return $added
}

# After legalization: each pin of macro_diode_pins whose diodes all lie
# beyond reach gets its nearest diode moved to the free site nearest the
# pin, in any row within reach. Legalization of a crowded band moved a few
# diodes up to 240 um from the places that they were given. Where no site
# is free, the diode goes over small cells and is held there while they are
# legalized around it. Returns the number moved.
proc pull_diodes_in {} {
  set moved [pull_diodes_to free]
  set held [pull_diodes_to held]
  if {[llength $held]} {
    foreach diode $held {
      $diode setPlacementStatus LOCKED
    }
    detailed_placement
    foreach diode $held {
      $diode setPlacementStatus PLACED
    }
  }
  return [expr {$moved + [llength $held]}]
}

# One pass of pull_diodes_in on free sites (free) or on sites that no fixed
# cell, diode or wide cell holds (held). Returns the number moved on free
# sites, or the diodes moved onto held ones.
proc pull_diodes_to {kind} {
  global antenna_diode macro_diode_reach macro_diode_outputs
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($macro_diode_reach * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign [diode_rows] rows taken held
  set occupied [expr {$kind eq "free" ? $taken : $held}]
  set moved {}
  foreach entry [macro_diode_pins $macro_diode_outputs] {
    lassign $entry pin net
    if {[nearest_diode $pin $net] <= $macro_diode_reach} {
      continue
    }
    set diodes [lmap other [$net getITerms] {
      expr {[[[$other getInst] getMaster] getName] eq $antenna_diode ? [$other getInst] : [continue]}
    }]
    if {![llength $diodes]} {
      continue
    }
    lassign [diode_pin_location $pin] pin_x pin_y
    set diode [lindex $diodes 0]
    set width [[$diode getMaster] getWidth]
    set best {}
    foreach row_y [lsort -command {apply {{a b} {upvar pin_y pin_y; expr {abs($a - $pin_y) < abs($b - $pin_y) ? -1 : 1}}}} [dict keys $rows]] {
      set side_reach [expr {$reach - abs($row_y + $row_height / 2 - $pin_y) - $width}]
      if {$side_reach < 0} {
        continue
      }
      set site [free_diode_site rows occupied [expr {$pin_x - $width / 2}] $row_y $width $side_reach]
      if {$site ne ""} {
        set best $site
        break
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best x y orientation
    $diode setOrient $orientation
    $diode setLocation $x $y
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    set group [$diode getGroup]
    if {$group ne "NULL"} {
      $group removeInst $diode
    }
    foreach group [$block getGroups] {
      if {[$group getRegion] eq "NULL"} {
        continue
      }
      set region [lindex [[$group getRegion] getBoundaries] 0]
      if {$x >= [$region xMin] && $x < [$region xMax] && $y >= [$region yMin] && $y < [$region yMax]} {
        $group addInst $diode
        break
      }
    }
    lappend moved $diode
  }
  return [expr {$kind eq "free" ? [llength $moved] : $moved}]
}

# Writes STAGE_diodes.rpt and stops the run if a pin of macro_diode_pins has
# no diode in reach.
proc check_macro_diodes {stage} {
  global report_dir macro_diode_reach macro_diode_outputs
  set inputs 0
  set gates 0
  set ports 0
  set farthest 0.0
  set missing {}
  foreach entry [macro_diode_pins $macro_diode_outputs] {
    lassign $entry pin net
    if {[string match *dbBTerm* $pin]} {
      incr ports
    } elseif {[[[$pin getInst] getMaster] isBlock]} {
      incr inputs
    } else {
      incr gates
    }
    set nearest [nearest_diode $pin $net]
    set name [diode_pin_name $pin]
    if {$nearest == inf} {
      lappend missing "$name: no diode on [$net getName]"
    } elseif {$nearest > $macro_diode_reach} {
      lappend missing [format "%s: diode %.1f um away on %s" $name $nearest [$net getName]]
    } else {
      set farthest [expr {max($farthest, $nearest)}]
    }
  }
  set handle [open $report_dir/${stage}_diodes.rpt w]
  puts $handle [format "block input pins %d, gates driven by block outputs %d, side-edge input ports %d, farthest diode %.1f um (reach %s um)" \
    $inputs $gates $ports $farthest $macro_diode_reach]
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
