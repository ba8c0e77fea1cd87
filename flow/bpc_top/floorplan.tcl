# bpc_top outline, partitions, strips, regions and pins

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# partition outline
# Until the partition's abstract is built, the planned outline of 860 by
# 1,400 um stands in, and the straps cannot be lined up yet.
set partition_master [[ord::get_db] findMaster $partition]
if {[file exists $partition_lef] && $partition_master ne "NULL"} {
  set partition_width [expr {[$partition_master getWidth] / double($units)}]
  set partition_height [expr {[$partition_master getHeight] / double($units)}]
  set partition_planned 0
} else {
  utl::warn FLW 301 "no abstract of $partition at $partition_lef, so its planned outline stands in"
  set partition_width 860.0
  set partition_height 1400.0
  set partition_planned 1
}

# The partition's TopMetal1 straps of one net, as {west east} edges, west to east.
proc strap_shapes {master net} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
        }
      }
    }
  }
  return [lsort -real -index 0 -unique $shapes]
}

# channels
# Every partition stands a whole number of strap pitches east of the one
# before, so one set of top straps lands on all four partitions' straps. The
# channel is what that leaves beside a partition.
set channel_limit 30.0
set channel_least 14.4
set footprint_width [snap_up $partition_width $site_width]
set channel_width [expr {[snap_up [expr {$footprint_width + $channel_least}] $strap_pitch] - $footprint_width}]
if {$channel_width > $channel_limit} {
  if {!$partition_planned} {
    utl::error FLW 302 "a partition $footprint_width um wide leaves a channel of $channel_width um with straps every $strap_pitch um, over the $channel_limit um allowed"
  }
  set channel_width $channel_limit
}
set channel_width [snap_down $channel_width $site_width]
set partition_pitch [expr {$footprint_width + $channel_width}]

# outline
# The die is about twice as wide as it is tall. The partitions take the
# middle band, and the strips share what is left, the north strip taking the
# larger part because it holds the predictor and the accumulators.
set side_margin $channel_width
set edge_margin [expr {2 * $row_height}]
set south_share 0.35
set halo [expr {3 * $row_height}]
set core_left $side_margin
set core_bottom $edge_margin
set core_width [expr {4 * $footprint_width + 3 * $channel_width}]
set core_right [expr {$core_left + $core_width}]
set die_width [expr {$core_right + $side_margin}]
set core_height [snap_down [expr {$die_width / 2 - 2 * $edge_margin}] $row_height]
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {$core_top + $edge_margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

set strip_rows [expr {round(($core_height - [snap_up $partition_height $row_height]) / $row_height)}]
set south_rows [expr {round($strip_rows * $south_share)}]
set partition_bottom [expr {$core_bottom + $south_rows * $row_height}]
set partition_top [expr {$partition_bottom + $partition_height}]
set north_bottom [expr {$partition_bottom + [snap_up $partition_height $row_height]}]

# tracks
# The cells' pins sit on a 0.48 by 0.42 um grid, which the kit's own track
# offsets miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# partitions, west to east
set quad 0
foreach name $partition_instances {
  set x [expr {$core_left + $quad * $partition_pitch}]
  place_macro -macro_name $name -location [list $x $partition_bottom] -orientation R0 -exact
  incr quad
}

# rows
# No cell stands beside a partition: the channels and the side margins are
# left to the wires, so only the two strips keep their rows.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > ($partition_bottom - $halo) * $units && [$box yMin] < ($partition_top + $halo) * $units} {
    odb::dbRow_destroy $row
  }
}

# straps
# pdngen starts the TopMetal1 pattern with VSS at the offset from the core's
# west edge, and VDD half a pitch further on.
if {!$partition_planned} {
  set ground [strap_shapes $partition_master VSS]
  set power [strap_shapes $partition_master VDD]
  if {![llength $ground] || ![llength $power]} {
    utl::error FLW 303 "the abstract of $partition has no TopMetal1 straps for VSS and VDD"
  }
  lassign [lindex $ground 0] west east
  if {abs($east - $west - $strap_width) > 1e-3} {
    utl::error FLW 311 "$partition has TopMetal1 straps [expr {$east - $west}] um wide, the top $strap_width um"
  }
  set first [expr {($west + $east) / 2}]
  set ground [lmap shape $ground {expr {([lindex $shape 0] + [lindex $shape 1]) / 2}}]
  set power [lmap shape $power {expr {([lindex $shape 0] + [lindex $shape 1]) / 2}}]
  foreach strap $ground {
    set steps [expr {($strap - $first) / $strap_pitch}]
    if {abs($steps - round($steps)) > 1e-3} {
      utl::error FLW 304 "$partition has a VSS strap at $strap um, off its pitch of $strap_pitch um"
    }
  }
  foreach strap $power {
    set steps [expr {($strap - $first - $strap_pitch / 2) / $strap_pitch}]
    if {abs($steps - round($steps)) > 1e-3} {
      utl::error FLW 305 "$partition has a VDD strap at $strap um, not half a pitch from its VSS straps"
    }
  }
  set strap_offset [expr {fmod($first, $strap_pitch)}]

  # pdngen stops the core straps short of a partition's own TopMetal1 pins,
  # even where both carry one net. A copy of each pin along the partition's
  # full height closes that gap, and pdngen keeps it.
  set strap_layer [[ord::get_db_tech] findLayer TopMetal1]
  foreach {net type} {VDD POWER VSS GROUND} {
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      set supply [odb::dbNet_create $block $net]
    }
    $supply setSpecial
    $supply setSigType $type
    set wire [odb::dbSWire_create $supply ROUTED]
    foreach name $partition_instances {
      set box [[$block findInst $name] getBBox]
      foreach shape [strap_shapes $partition_master $net] {
        lassign $shape west east
        odb::dbSBox_create $wire $strap_layer [expr {[$box xMin] + round($west * $units)}] [$box yMin] \
          [expr {[$box xMin] + round($east * $units)}] [$box yMax] STRIPE
      }
    }
  }
} else {
  set strap_offset [expr {$strap_pitch / 4}]
}

# regions
# gpl and dpl keep every cell out of a region that it does not belong to, so
# a region holds a whole unit, its registers with the logic that feeds them
# alone, and leaves rows around it for shared logic, buffers and the clock
# tree.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} [$master getName]]}]
}

# Registers and clock gates keep their path in the name after flat synthesis,
# with '.' between the levels and brackets that OpenDB escapes.
proc registers_under {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {} / .} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0 && [is_register $inst]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The logic that feeds some of the given registers, back to other registers
# and ports.
proc fan_in_cone {registers} {
  set cone [dict create]
  set pending $registers
  for {set index 0} {$index < [llength $pending]} {incr index} {
    foreach iterm [[lindex $pending $index] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {![dict exists $cone $source] && ![is_register $source]} {
        dict set cone $source 1
        lappend pending $source
      }
    }
  }
  return [dict keys $cone]
}

proc instance_area {insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
  }
  return $area
}

set units_of {
  front_end {u_front_end. hub_out_}
  accumulators_0 {u_accumulators.g_group[0].}
  accumulators_1 {u_accumulators.g_group[1].}
  accumulators_2 {u_accumulators.g_group[2].}
  accumulators_3 {u_accumulators.g_group[3].}
  position {u_position_capture. u_sample_sync. u_predictor. u_reset_sync. u_accumulators.ref_}
}
set grouped [dict create]
dict for {name prefixes} $units_of {
  set registers [registers_under $prefixes]
  if {![llength $registers]} {
    utl::error FLW 306 "region $name: no register lies under [join $prefixes {, }]"
  }
  dict set unit_registers $name $registers
  foreach inst $registers {
    dict set grouped $inst $name
  }
}

# Logic that also feeds a register of another unit, or of none, stays shared.
set owners [dict create]
set others {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![dict exists $grouped $inst]} {
    lappend others $inst
  }
}
foreach inst [fan_in_cone $others] {
  dict set owners $inst rest
}
dict for {name registers} $unit_registers {
  foreach inst [fan_in_cone $registers] {
    dict lappend owners $inst $name
  }
}

set region_density 0.5
set north_low [expr {$north_bottom + $halo}]
set north_middle [expr {$north_low + [snap_down [expr {($core_top - $north_low) / 2}] $row_height]}]
set centre [expr {$die_width / 2}]
dict for {name registers} $unit_registers {
  set members $registers
  dict for {inst names} $owners {
    if {$names eq $name} {
      lappend members $inst
    }
  }
  set area [instance_area $members]

  # The front end lies along the hub pins, below a band left free for the
  # buffers of the configuration bus and the tree. The accumulator groups
  # take the half of the north strip next to the partitions, each over its
  # own partition. Position capture and the predictor take the outer half at
  # the middle, as wide as their area needs, up to the whole strip.
  if {$name eq "front_end"} {
    set left $core_left
    set right $core_right
    set bottom $core_bottom
    set top [expr {$bottom + [snap_up [expr {$area / $region_density / $core_width}] $row_height]}]
    if {$top > $partition_bottom - $halo} {
      utl::error FLW 313 [format "the front end needs %.0f um of the south strip at %.0f%% density" \
        [expr {$top - $bottom}] [expr {100 * $region_density}]]
    }
  } else {
    if {[regexp {^accumulators_(\d)$} $name -> quad]} {
      set middle [expr {$core_left + $quad * $partition_pitch + $partition_width / 2}]
      set bottom $north_low
      set top $north_middle
      set widest [expr {$partition_width - 2 * $channel_width}]
    } else {
      set middle $centre
      set bottom $north_middle
      set top $core_top
      set widest $core_width
    }
    set width [snap_up [expr {$area / $region_density / ($top - $bottom)}] $site_width]
    if {$width > $widest} {
      utl::error FLW 312 [format "region %s needs %.0f um at %.0f%% density, over the %.0f um it may take" \
        $name $width [expr {100 * $region_density}] $widest]
    }
    set left [expr {$core_left + [snap_down [expr {$middle - $width / 2 - $core_left}] $site_width]}]
    set right [expr {$left + $width}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 307 [format "region %s: %d registers, %d cells, %.0f um2, %.2f to %.2f by %.2f to %.2f um" \
    $name [llength $registers] [llength $members] $area $left $right $bottom $top]
}

# pins
# The pin order file lists every port once, by edge and in order along it.
set pin_order [dict create south {} north {} west {} east {}]
set handle [open flow/bpc_top/pin_order.cfg]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line edge pin
  if {![dict exists $pin_order $edge]} {
    utl::error FLW 308 "pin order: unknown edge '$edge' for $pin"
  }
  dict lappend pin_order $edge $pin
}
close $handle
set listed [concat {*}[dict values $pin_order]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set unlisted [lmap port $ports {expr {$port in $listed ? [continue] : $port}}]
set unknown [lmap pin $listed {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $unlisted] || [llength $unknown] || [llength $listed] != [llength $ports]} {
  utl::error FLW 309 "pin order: [llength $listed] entries for [llength $ports] ports, unlisted: $unlisted, no such port: $unknown"
}

# The hub pins spread evenly under the four partitions, which puts each
# partition over its own beams and the control pins under the middle channel.
set pin_clearance 10
set south_pins [dict get $pin_order south]
set hub_from [expr {$core_left + $pin_clearance}]
set hub_to [expr {$core_right - $pin_clearance}]
set hub_pitch [expr {($hub_to - $hub_from) / ([llength $south_pins] - 1)}]
place_edge_pins south $south_pins $hub_from $hub_to Metal4

set north_pins [dict get $pin_order north]
set clock_index [lsearch -exact $north_pins clk]
set north_from [expr {$centre - $clock_index * $hub_pitch}]
place_edge_pins north $north_pins $north_from \
  [expr {$north_from + ([llength $north_pins] - 1) * $hub_pitch}] Metal4

# The scan pins stand on the short edges beside the south strip. The margins
# beside the partitions have no rows, and legalization took the port buffers
# of pins there up to 600 um away into a strip.
foreach edge {west east} {
  place_edge_pins $edge [dict get $pin_order $edge] [expr {$core_bottom + $pin_clearance}] \
    [expr {$partition_bottom - $halo - $pin_clearance}] Metal3
}

utl::info FLW 310 [format "die %.2f x %.2f um, partitions %.2f x %.2f um, channels %.2f um, south strip %.2f um, north strip %.2f um, hub pin pitch %.2f um" \
  $die_width $die_height $partition_width $partition_height $channel_width \
  [expr {$partition_bottom - $core_bottom}] [expr {$core_top - $north_bottom}] $hub_pitch]
