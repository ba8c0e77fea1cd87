# Spare cells: groups placed and fixed from the level's plan, before global placement
source flow/lib/common.tcl

read_db $build_dir/floorplan.odb
read_timing_views
read_constraints $sdc_func
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# plan
# Each group's cells are laid out west to east from its anchor, in rows no
# wider than group_width, and the next row up takes the rest.
set plan_file flow/$level/spares.cfg
set mixes [dict create]
set groups {}
set keepouts {}
set group_width 24.0
set handle [open $plan_file]
foreach line [split [read $handle] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    radius - near {}
    keepout {
      lappend keepouts [lrange $words 1 end]
    }
    mix {
      dict set mixes [lindex $words 1] [lrange $words 2 end]
    }
    group {
      lassign $words - name mix x y fence
      if {![dict exists $mixes $mix]} {
        utl::error FLW 601 "$plan_file: group $name takes the unknown mix $mix"
      }
      lappend groups [list $name $mix $x $y $fence]
    }
    default {
      utl::error FLW 602 "$plan_file: cannot read '$line'"
    }
  }
}
close $handle

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

# The row that holds a point, or NULL.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax] &&
    [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [[lindex [$block getRows] 0] getBBox]
set tie_master [$db findMaster sg13g2_tielo]

# Fixed cells keep the placement padding that legalization holds the others
# to, on both sides.
set spacing [expr {2 * $cell_padding * $site_width}]
set tie_fanout 8

# Inputs of a spare cell, which the tie nets take, and its outputs, which
# stay open.
proc signal_pins {inst direction} {
  set found {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input") == ([$mterm getIoType] eq "INPUT")} {
      lappend found [$inst findITerm [$mterm getName]]
    }
  }
  return $found
}

set placed {}
set spare_count 0
set spare_area 0.0
foreach group $groups {
  lassign $group name mix anchor_x anchor_y fence
  set region NULL
  set fence_group NULL
  if {$fence ne ""} {
    set region [$block findRegion $fence]
    set fence_group [$block findGroup $fence]
    if {$region eq "NULL" || $fence_group eq "NULL"} {
      utl::error FLW 603 "group $name stands in the fence $fence, which the floorplan lacks"
    }
  }

  # cells of the group, ties after every eight inputs
  set cells {}
  dict for {kind count} [dict get $mixes $mix] {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      utl::error FLW 604 "mix $mix names sg13g2_$kind, which the library lacks"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${name}_${kind}_$index $master]
    }
  }

  # sites from the anchor, snapped up to the row and site grid
  set x0 [expr {[$row_origin xMin] + int(ceil(([dbu $anchor_x] - [$row_origin xMin]) / double($site_width))) * $site_width}]
  set y [expr {[$row_origin yMin] + int(ceil(([dbu $anchor_y] - [$row_origin yMin]) / double($row_height))) * $row_height}]
  set x $x0
  set limit [expr {$x0 + [dbu $group_width]}]
  set instances {}
  set ties {}
  set tie_loads $tie_fanout
  foreach cell $cells {
    lassign $cell cell_name master
    set inst [odb::dbInst_create $block $master $cell_name]
    set inputs [signal_pins $inst input]
    if {$tie_loads + [llength $inputs] > $tie_fanout} {
      set tie_index [llength $ties]
      set tie [odb::dbInst_create $block $tie_master spare_${name}_tielo_$tie_index]
      set tie_net [odb::dbNet_create $block spare_${name}_low_$tie_index]
      [$tie findITerm L_LO] connect $tie_net
      lappend ties $tie
      lappend instances $tie
      set tie_loads 0
    }
    foreach iterm $inputs {
      $iterm connect $tie_net
    }
    incr tie_loads [llength $inputs]
    lappend instances $inst
  }
  foreach inst $instances {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $limit && $x > $x0} {
      set x $x0
      incr y $row_height
    }
    set row [row_at $x $y]
    if {$row eq "NULL" || [row_at [expr {$x + $width - 1}] $y] ne $row} {
      utl::error FLW 605 [format "%s at (%.2f, %.2f) um is off the rows" [$inst getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      if {[overlaps $box [$blockage getBBox]]} {
        utl::error FLW 606 "[$inst getName] stands in a placement blockage"
      }
    }
    foreach keepout $keepouts {
      lassign $keepout keepout_name x1 y1 x2 y2
      if {[$box xMin] < [dbu $x2] && [dbu $x1] < [$box xMax] && [$box yMin] < [dbu $y2] && [dbu $y1] < [$box yMax]} {
        utl::error FLW 611 "[$inst getName] stands in $keepout_name"
      }
    }
    foreach other $placed {
      if {[overlaps $box [$other getBBox]]} {
        utl::error FLW 607 "[$inst getName] overlaps [$other getName]"
      }
    }
    foreach other_region [$block getRegions] {
      foreach boundary [$other_region getBoundaries] {
        if {$other_region ne $region && [overlaps $box $boundary]} {
          utl::error FLW 608 "[$inst getName] stands in the fence [$other_region getName]"
        }
        if {$other_region eq $region && ![inside $box $boundary]} {
          utl::error FLW 609 "[$inst getName] lies outside its fence [$region getName]"
        }
      }
    }
    if {$fence_group ne "NULL"} {
      $fence_group addInst $inst
    }
    lappend placed $inst
    incr x [expr {$width + $spacing}]
    incr spare_count
    set spare_area [expr {$spare_area + double($width) * [[$inst getMaster] getHeight] / ($units * $units)}]
  }
}

# Gates, buffers, diodes and ties keep their size and connections through
# repair. Flops stay free, because the tree builder stops on a flop that is
# dont_touch. global_connect skips a dont_touch cell, so the supplies are
# joined first.
global_connect
check_supply_pins
foreach inst $placed {
  set name [$inst getName]
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells $name]
  }
  if {[string match *_tielo_* $name]} {
    set_dont_touch [get_nets [[[$inst findITerm L_LO] getNet] getName]]
  }
}

utl::info FLW 610 [format "%d spare cells in %d groups, %.0f um2" $spare_count [llength $groups] $spare_area]
set handle [open $report_dir/spares_summary.rpt w]
puts $handle [format "%d spare cells in %d groups, %.1f um2, ties included" $spare_count [llength $groups] $spare_area]
close $handle

report_design_area
save_stage spares
