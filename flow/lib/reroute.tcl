# Routing an ECO's changes on a routed level: only the nets that the edits
# touch lose their wires, and the router connects them again.
#
# The session must not have extracted parasitics before this, since
# extraction rewrites the routed wires into jogs that the detailed router
# cannot read back (DRT-1010). Its parasitics come from a SPEF that another
# session wrote.

source flow/lib/macro_diodes.tcl

# Cell places, masters and net pins before the edits.
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set snapshot [dict create locations {} masters {} connections {}]
  foreach inst [$block getInsts] {
    dict set snapshot locations [$inst getName] [$inst getLocation]
    dict set snapshot masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    dict set snapshot connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $snapshot
}

# Moves each cell that the edits added across a wall of macros from its
# driver to its driver's side, beside the driver and in the driver's fence.
# Repair places a buffer on the straight line from driver to load, which
# may lie across the wall, and the router then takes the passage there and
# back (C8: a wire buffer on the coefficient table's address, 0.211 pF on an
# o21ai_1 and a slew of 3.1 ns). Moved to the driver's side alone, such a
# buffer was legalized back below the wall, because the rows there belong
# to the north fence, which it had not joined (C9). A buffer that repair put
# in the halo above the wall went the same way (C9d). Returns the number
# moved across a wall.
proc pull_new_cells_off_walls {snapshot} {
  global walls macro_halo
  if {![info exists walls]} {
    return 0
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
  set masters [dict get $snapshot masters]
  crosses_wall 0 0 0 0
  set moved 0
  set new_cells [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[dict exists $masters [$inst getName]] ? "" : $inst}
  }] ""]
  # A chain of new buffers follows its first one, pass by pass.
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved_in_pass [pull_cells_to_drivers $new_cells $halo_y]
    incr moved $moved_in_pass
    if {!$moved_in_pass} {
      break
    }
  }

  # A new cell inside the core that stands in a fence joins it, or
  # legalization pushes it out of the fence, past the wall below (C9e: a
  # hold buffer on a phase input's net, put at its pin above the north fence,
  # went below the coefficient table and added 1.6 ns to the input's paths).
  set core [$block getCoreArea]
  foreach inst $new_cells {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    foreach group [$block getGroups] {
      if {[$group getRegion] eq "NULL"} {
        continue
      }
      set box [lindex [[$group getRegion] getBoundaries] 0]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }
  return $moved
}

proc pull_cells_to_drivers {cells halo_y} {
  set moved 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [set driver [net_driver $net]] eq ""} {
        continue
      }
      lassign [$driver getAvgXY] - driver_x driver_y

      foreach span $::wall_spans {
        lassign $span right bottom top
        if {max($x, $driver_x) >= $right} {
          continue
        }
        # The halo counts as the wall, since no row is there.
        if {$driver_y > $top && $y < $top + $halo_y} {
          set y [expr {$top + $halo_y}]
        } elseif {$driver_y < $bottom && $y + $height > $bottom - $halo_y} {
          set y [expr {$bottom - $halo_y - $height}]
        } else {
          continue
        }
        set x $driver_x
        $inst setLocation $x $y
        set group [[$driver getInst] getGroup]
        if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
        incr moved
      }
    }
  }
  return $moved
}

# Legalizes the cells that the edits added or resized, with every other cell
# held where it stands, and with the diodes that the edits' cells need at
# the hardened blocks (flow/lib/macro_diodes.tcl) on free sites.
proc place_changed_cells {snapshot violations_report} {
  set masters [dict get $snapshot masters]
  set locked {}
  set held_groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set held_groups $name [$inst getGroup]
    }
  }
  set added [add_macro_diodes macro_diode]
  utl::info FLW 331 "[llength $added] diodes added at block inputs and at gates that block outputs drive"
  # A held cell stays out of the fences, even where the edits give its nets
  # a majority inside one. Adopted where it stands, outside the region, it
  # failed legalization's region check (C8, DPL-0033).
  if {[llength [[ord::get_db_block] getRegions]]} {
    adopt_into_fences
    foreach inst $locked {
      set group [$inst getGroup]
      if {$group ne "NULL" && [dict get $held_groups [$inst getName]] eq "NULL"} {
        $group removeInst $inst
      }
    }
  }
  detailed_placement
  utl::info FLW 333 "[pull_diodes_in] diodes moved back within reach after legalization"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $violations_report
}

# Routes the nets whose pins changed or whose cells moved or changed size,
# inside a global_route -start_incremental that the caller opened before the
# edits, then the antenna rounds, fill, the check report STAGE_check.rpt and
# the diodes' check STAGE_diodes.rpt.
proc route_changed_nets {stage snapshot} {
  global report_dir antenna_diode antenna_route_rounds fill_cells
  set block [ord::get_db_block]
  set locations [dict get $snapshot locations]
  set masters [dict get $snapshot masters]
  set connections [dict get $snapshot connections]

  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $connections $name] ||
        [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  set rewired 0
  dict for {name net} $changed {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  utl::info FLW 166 "[dict size $changed] nets changed, $rewired wires removed"
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${stage}_congestion.rpt

  set drc_report $report_dir/${stage}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args

  # A diode changes the placement around it, so each round routes again.
  set round 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas.rpt] && $round < $antenna_route_rounds} {
    repair_antennas $antenna_diode -iterations 1
    check_placement -verbose -report_file_name $report_dir/${stage}_violations.rpt
    global_connect
    detailed_route {*}$route_args
    incr round
  }

  filler_placement $fill_cells
  check_placement -verbose -report_file_name $report_dir/${stage}_violations.rpt
  global_connect
  check_supply_pins

  set drc 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
  }
  set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  set handle [open $report_dir/${stage}_check.rpt w]
  puts $handle "detailed-route violations $drc"
  puts $handle "antenna violations $antennas (after $round repair rounds)"
  puts $handle "nets routed again [dict size $changed]"
  close $handle
  puts [exec cat $report_dir/${stage}_check.rpt]
  check_macro_diodes $stage
}
