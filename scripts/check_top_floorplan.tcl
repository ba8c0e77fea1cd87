# Holds the top's floorplan database and flow settings to the floorplan plan
# Run by openroad with LEVEL=bpc_top. FLOORPLAN_DB, PIN_ORDER, SETUP and REPORT may name other files.

set level $::env(LEVEL)
set build_dir build/$level
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan.odb"}]
set pin_order_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "flow/$level/pin_order.cfg"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/check_top_floorplan.rpt"}]
set setup_file [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$level/setup.tcl"}]

# plan
set ratio_target 2.0
set channel_max 30.0
set beams 16
set byte_bits 8
set hub_buses {hub_in_data hub_out_data}
set hub_controls {hub_in_valid hub_in_cfg hub_out_valid}
set controls_after_beam 7
set north_names {clk rst_n}
set signal_layer_range {Metal1 Metal5}
set rail_layer Metal1
set grid_layers {Metal5 TopMetal1}
set strap_layer TopMetal1
set chip_layer TopMetal2
set top_chains {clk 5 pos_clk 1}
set chain_length_max 600

set results {}
proc result {name pass detail} {
  global results
  lappend results [list $name [expr {$pass ? "pass" : "FAIL"}] $detail]
}

# A labelled list for a result line, or nothing when the list is empty.
proc listing {label items} {
  if {![llength $items]} {
    return ""
  }
  return ", $label: [join [lrange $items 0 3] { }][expr {[llength $items] > 4 ? " and [expr {[llength $items] - 4}] more" : ""}]"
}

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

proc same {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

foreach file [list $floorplan_db $pin_order_file $setup_file] {
  if {![file readable $file]} {
    utl::error FLW 131 "$file is missing"
  }
}
source $setup_file
read_db $floorplan_db
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}
foreach name [concat $signal_layer_range $rail_layer $grid_layers $strap_layer $chip_layer] {
  if {$name ni $layer_names} {
    utl::error FLW 132 "no routing layer $name in the technology"
  }
}

# outline
# The flow sets the die height to half its width and snaps the core's top
# down to a whole row, so the height lies within one row of half the width.
set row [lindex [$block getRows] 0]
if {$row eq ""} {
  utl::error FLW 133 "$floorplan_db has no rows"
}
set row_height [microns [[$row getSite] getHeight]]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
set ratio_low [expr {$die_width / ($die_width / $ratio_target + $row_height)}]
set ratio_high [expr {$die_width / ($die_width / $ratio_target - $row_height)}]
result "outline about 2:1" [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] \
  [format "%.2f x %.2f um, %.4f:1, allowed %.4f to %.4f (one row of %.2f um on the height)" \
    $die_width $die_height $ratio $ratio_low $ratio_high $row_height]

# partitions
set placed {}
foreach name $partition_instances {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result "partition $name" 0 "no such instance"
  } elseif {[[$inst getMaster] getName] ne $partition} {
    result "partition $name" 0 "master [[$inst getMaster] getName], plan $partition"
  } else {
    lappend placed $inst
  }
}
set strangers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition && [$inst getName] ni $partition_instances} {
    lappend strangers [$inst getName]
  }
}
result "partition instances" [expr {[llength $placed] == [llength $partition_instances] && ![llength $strangers]}] \
  "[llength $placed] of [llength $partition_instances] found[listing others $strangers]"

if {[llength $placed] == [llength $partition_instances]} {
  set bottoms [lsort -unique [lmap inst $placed {[$inst getBBox] yMin}]]
  set loose [lmap inst $placed {expr {[$inst isFixed] ? [continue] : [$inst getName]}}]
  result "partitions in one row" [expr {[llength $bottoms] == 1 && ![llength $loose]}] \
    "bottom edges at [join [lmap y $bottoms {format %.2f [microns $y]}] {, }] um[listing {not fixed} $loose]"
  set wests [lmap inst $placed {[$inst getBBox] xMin}]
  result "partitions west to east in name order" \
    [expr {$wests eq [lsort -integer -unique $wests] && [lsort -dictionary $partition_instances] eq $partition_instances}] \
    "[join [lmap inst $placed {format "%s %.2f" [$inst getName] [microns [[$inst getBBox] xMin]]}] {, }] um"

  # A plain channel has no rows beside the partitions.
  for {set index 1} {$index < [llength $placed]} {incr index} {
    set west [[lindex $placed [expr {$index - 1}]] getBBox]
    set east [[lindex $placed $index] getBBox]
    set width [microns [expr {[$east xMin] - [$west xMax]}]]
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] &&
          [$box yMin] < max([$west yMax], [$east yMax]) && [$box yMax] > min([$west yMin], [$east yMin])} {
        incr rows
      }
    }
    result "channel [[lindex $placed [expr {$index - 1}]] getName] to [[lindex $placed $index] getName]" \
      [expr {$width > 0 && $width <= $channel_max + 1e-6 && !$rows}] \
      [format "%.2f um, at most %.0f, %d rows in it" $width $channel_max $rows]
  }
}

# pins
# Each signal pin is taken at the die edge that its shape touches.
set pin_edge [dict create]
set pin_along [dict create]
set pin_layers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
    dict set pin_edge $name unplaced
    dict set pin_along $name 0
    continue
  }
  set box [$bterm getBBox]
  set edge none
  foreach {side touches} [list west [expr {[$box xMin] <= [$die xMin]}] east [expr {[$box xMax] >= [$die xMax]}] \
      south [expr {[$box yMin] <= [$die yMin]}] north [expr {[$box yMax] >= [$die yMax]}]] {
    if {$touches} {
      set edge $side
    }
  }
  dict set pin_edge $name $edge
  dict set pin_along $name [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      dict incr pin_layers [[$pin_box getTechLayer] getName]
    }
  }
}
set stray [dict keys [dict filter $pin_edge script {name edge} {expr {$edge in {none unplaced}}}]]
result "signal pins on the die edge" [expr {![llength $stray]}] \
  "[expr {[dict size $pin_edge] - [llength $stray]}] of [dict size $pin_edge][listing {off the edge} $stray]"

proc edge_pins {edge} {
  global pin_edge pin_along
  set pins [dict keys [dict filter $pin_edge value $edge]]
  return [lsort -command {apply {{a b} {
    expr {[dict get $::pin_along $a] < [dict get $::pin_along $b] ? -1 : [dict get $::pin_along $a] > [dict get $::pin_along $b]}
  }}} $pins]
}

proc at {name} {
  return [format "%.2f" [microns [dict get $::pin_along $name]]]
}

# hub pins
set hub_pins $hub_controls
foreach bus $hub_buses {
  for {set bit 0} {$bit < $beams * $byte_bits} {incr bit} {
    lappend hub_pins "$bus\[$bit\]"
  }
}
set south [edge_pins south]
set missing [lmap pin $hub_pins {expr {[dict exists $pin_edge $pin] ? [continue] : $pin}}]
set astray [lmap pin $hub_pins {expr {[dict exists $pin_edge $pin] && [dict get $pin_edge $pin] ne "south" ? $pin : [continue]}}]
set others [lmap pin $south {expr {$pin in $hub_pins ? [continue] : $pin}}]
result "hub pins on the south edge" [expr {![llength $missing] && ![llength $astray] && ![llength $others]}] \
  "[expr {[llength $hub_pins] - [llength $missing] - [llength $astray]}] of [llength $hub_pins][listing missing $missing][listing elsewhere $astray][listing {others there} $others]"

if {![llength $missing] && ![llength $astray]} {
  foreach bus $hub_buses {
    set positions {}
    for {set bit 0} {$bit < $beams * $byte_bits} {incr bit} {
      lappend positions [lsearch -exact $south "$bus\[$bit\]"]
    }
    set swapped {}
    for {set bit 1} {$bit < [llength $positions]} {incr bit} {
      if {[lindex $positions $bit] < [lindex $positions [expr {$bit - 1}]]} {
        lappend swapped "$bus\[$bit\]"
      }
    }
    result "$bus bits west to east" [expr {![llength $swapped]}] \
      "bit 0 at [at $bus\[0\]] um, bit [expr {$beams * $byte_bits - 1}] at [at $bus\[[expr {$beams * $byte_bits - 1}]\]] um[listing {out of order} $swapped]"
  }

  # Every byte, and every beam's two bytes, must fill an unbroken run of the
  # south edge, with the beams west to east.
  set split {}
  set beam_starts {}
  for {set beam 0} {$beam < $beams} {incr beam} {
    set beam_positions {}
    foreach bus $hub_buses {
      set positions {}
      for {set bit [expr {$beam * $byte_bits}]} {$bit < ($beam + 1) * $byte_bits} {incr bit} {
        lappend positions [lsearch -exact $south "$bus\[$bit\]"]
      }
      set positions [lsort -integer $positions]
      if {[lindex $positions end] - [lindex $positions 0] != $byte_bits - 1} {
        lappend split "$bus byte $beam"
      }
      lappend beam_positions {*}$positions
    }
    set beam_positions [lsort -integer $beam_positions]
    if {[lindex $beam_positions end] - [lindex $beam_positions 0] != [llength $beam_positions] - 1} {
      lappend split "beam $beam"
    }
    lappend beam_starts [lindex $beam_positions 0]
    set beam_span($beam) [list [lindex $beam_positions 0] [lindex $beam_positions end]]
  }
  set beams_ordered [expr {$beam_starts eq [lsort -integer $beam_starts]}]
  result "beams west to east, bytes side by side" [expr {![llength $split] && $beams_ordered}] \
    "$beams beams from [at [lindex $south [lindex $beam_starts 0]]] um, beams [expr {$beams_ordered ? "in order" : "out of order"}][listing broken $split]"

  set last [lindex $beam_span($controls_after_beam) 1]
  set first [lindex $beam_span([expr {$controls_after_beam + 1}]) 0]
  set outside [lmap pin $hub_controls {
    set index [lsearch -exact $south $pin]
    expr {$index > $last && $index < $first ? [continue] : $pin}
  }]
  result "hub controls between beams $controls_after_beam and [expr {$controls_after_beam + 1}]" [expr {![llength $outside]}] \
    "[join [lmap pin $hub_controls {string cat "$pin " [at $pin]}] {, }] um, beams end [at [lindex $south $last]] and start [at [lindex $south $first]] um[listing outside $outside]"
}

# north pins
set north_pins [concat [lsort [lmap name [dict keys $pin_edge] {expr {[string match pos_* $name] ? $name : [continue]}}]] $north_names]
set missing [lmap pin $north_pins {expr {[dict exists $pin_edge $pin] ? [continue] : $pin}}]
set astray [lmap pin $north_pins {expr {[dict exists $pin_edge $pin] && [dict get $pin_edge $pin] ne "north" ? $pin : [continue]}}]
set others [lmap pin [edge_pins north] {expr {$pin in $north_pins ? [continue] : $pin}}]
result "position pins, clk and rst_n on the north edge" \
  [expr {[llength $north_pins] > [llength $north_names] && ![llength $missing] && ![llength $astray] && ![llength $others]}] \
  "[expr {[llength $north_pins] - [llength $missing] - [llength $astray]}] of [llength $north_pins][listing missing $missing][listing elsewhere $astray][listing {others there} $others]"

# The position pins may spread over the inner halves of the two middle
# partitions, and clk and rst_n go south through the middle channel.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
if {[llength $placed] == [llength $partition_instances] && ![llength $missing]} {
  set partition_pitch [expr {[[[lindex $placed 1] getBBox] xMin] - [[[lindex $placed 0] getBBox] xMin]}]
  set reach [expr {$partition_pitch / 2}]
  set farthest 0
  foreach pin $north_pins {
    set farthest [expr {max($farthest, abs([dict get $pin_along $pin] - $centre))}]
  }
  result "north pins near the centre" [expr {$farthest <= $reach}] \
    [format "within %.2f um of the centre at %.2f um, at most %.2f (half a partition pitch)" \
      [microns $farthest] [microns $centre] [microns $reach]]

  set middle [expr {[llength $placed] / 2}]
  set channel_west [[[lindex $placed [expr {$middle - 1}]] getBBox] xMax]
  set channel_east [[[lindex $placed $middle] getBBox] xMin]
  set outside [lmap pin $north_names {
    set x [dict get $pin_along $pin]
    expr {$x >= $channel_west && $x <= $channel_east ? [continue] : $pin}
  }]
  result "clk and rst_n over the middle channel" [expr {![llength $outside]}] \
    "[join [lmap pin $north_names {string cat "$pin " [at $pin]}] {, }] um, channel [format "%.2f to %.2f" \
      [microns $channel_west] [microns $channel_east]] um[listing outside $outside]"
}

# scan pins
set scan_pins [lmap name [dict keys $pin_edge] {expr {[string match scan_* $name] ? $name : [continue]}}]
set astray [lmap pin $scan_pins {expr {[dict get $pin_edge $pin] in {west east} ? [continue] : $pin}}]
set on_west [llength [lmap pin $scan_pins {expr {[dict get $pin_edge $pin] eq "west" ? $pin : [continue]}}]]
set on_east [llength [lmap pin $scan_pins {expr {[dict get $pin_edge $pin] eq "east" ? $pin : [continue]}}]]
result "scan pins on the short edges" [expr {[llength $scan_pins] && ![llength $astray]}] \
  "$on_west on the west edge, $on_east on the east edge[listing elsewhere $astray]"

# pin order file
# Each line gives an edge and a pin, and each edge lists its pins west to
# east or south to north.
set listed [dict create south {} north {} west {} east {}]
set handle [open $pin_order_file]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![dict exists $listed [lindex $line 0]]} {
    utl::error FLW 134 "$pin_order_file line $line_number: '$line' is not an edge and a pin"
  }
  dict lappend listed {*}$line
}
close $handle
set names [concat {*}[dict values $listed]]
set duplicates [lsort -unique [lmap name $names {expr {[llength [lsearch -all -exact $names $name]] > 1 ? $name : [continue]}}]]
set unknown [lmap name $names {expr {[dict exists $pin_edge $name] ? [continue] : $name}}]
set unlisted [lmap name [dict keys $pin_edge] {expr {$name in $names ? [continue] : $name}}]
result "pin order file lists every port once" [expr {![llength $duplicates] && ![llength $unknown] && ![llength $unlisted]}] \
  "[llength $names] entries for [dict size $pin_edge] ports[listing twice $duplicates][listing {no such port} $unknown][listing unlisted $unlisted]"
dict for {edge expected} $listed {
  set actual [edge_pins $edge]
  set first_difference ""
  for {set index 0} {$index < max([llength $actual], [llength $expected])} {incr index} {
    if {[lindex $actual $index] ne [lindex $expected $index]} {
      set first_difference ", first difference at place [expr {$index + 1}]: [lindex $actual $index] where the file has [lindex $expected $index]"
      break
    }
  }
  result "$edge pins as in the pin order file" [expr {[llength $expected] && $first_difference eq ""}] \
    "[llength $actual] pins on the edge, [llength $expected] in the file$first_difference"
}

# signal layers
set lowest [lsearch -exact $layer_names [lindex $signal_layer_range 0]]
set highest [lsearch -exact $layer_names [lindex $signal_layer_range 1]]
proc in_range {name} {
  set index [lsearch -exact $::layer_names $name]
  return [expr {$index >= $::lowest && $index <= $::highest}]
}
set flow_layers [concat [split $signal_layers -] [dict keys $route_layer_adjustments]]
set outside [lmap name $flow_layers {expr {[in_range $name] ? [continue] : $name}}]
result "signal layers in the flow settings" [expr {[llength [split $signal_layers -]] == 2 && ![llength $outside]}] \
  "signal_layers $signal_layers, adjustments on [dict keys $route_layer_adjustments], allowed [join $signal_layer_range { to }][listing outside $outside]"
set outside [lmap name [dict keys $pin_layers] {expr {[in_range $name] ? [continue] : $name}}]
result "signal pins on [join $signal_layer_range { to }]" [expr {[dict size $pin_layers] && ![llength $outside]}] \
  "[join [lmap {name count} $pin_layers {string cat "$count on $name"}] {, }]"

# TopMetal2
# Shapes of the partitions' abstracts count as the top's own.
set chip_shapes {}
proc on_chip_layer {what layer} {
  if {$layer ne "NULL" && [$layer getName] eq $::chip_layer} {
    lappend ::chip_shapes $what
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      on_chip_layer "pin [$bterm getName]" [$box getTechLayer]
    }
  }
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        on_chip_layer "via of [$net getName]" [$via getTopLayer]
      } else {
        on_chip_layer "strap of [$net getName]" [$box getTechLayer]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA} {
      on_chip_layer "wire of [$net getName]" [[$decoder getVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      on_chip_layer "wire of [$net getName]" [[$decoder getTechVia] getTopLayer]
    } else {
      on_chip_layer "wire of [$net getName]" [$decoder getLayer]
    }
  }
}
foreach obstruction [$block getObstructions] {
  on_chip_layer "obstruction" [[$obstruction getBBox] getTechLayer]
}
set masters [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getMaster] : [continue]}}]]
foreach master $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        on_chip_layer "[$master getName] pin [$mterm getName]" [$box getTechLayer]
      }
    }
  }
  foreach box [$master getObstructions] {
    on_chip_layer "[$master getName] obstruction" [$box getTechLayer]
  }
}
result "nothing of the top on $chip_layer" [expr {![llength $chip_shapes]}] \
  "[llength $chip_shapes] found[listing on [lsort -unique $chip_shapes]]"

# power grid layers
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]]} {
    lappend supplies $net
  }
}
set straps_by_layer [dict create]
set rails_by_layer [dict create]
set via_top {}
set misplaced {}
foreach net $supplies {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        lappend via_top [[$via getTopLayer] getName]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        dict incr rails_by_layer $layer
        if {$layer ne $rail_layer} {
          lappend misplaced "[$net getName] rail on $layer"
        }
      } else {
        dict incr straps_by_layer $layer
        if {$layer ni $grid_layers} {
          lappend misplaced "[$net getName] [string tolower [$box getWireShapeType]] on $layer"
        }
      }
    }
  }
}
set via_top [lsort -command {apply {{a b} {
  expr {[lsearch -exact $::layer_names $a] - [lsearch -exact $::layer_names $b]}
}}} [lsort -unique $via_top]]
set high_vias [lmap name $via_top {expr {$name in $grid_layers || $name eq $rail_layer || [in_range $name] ? [continue] : $name}}]
result "grid on [join $grid_layers { and }]" \
  [expr {[llength $supplies] == 2 && [dict exists $straps_by_layer $strap_layer] && ![llength $misplaced] && ![llength $high_vias]}] \
  "nets [join [lmap net $supplies {$net getName}] {, }], grid shapes [join [lmap {name count} $straps_by_layer {string cat "$count on $name"}] {, }], rails [join [lmap {name count} $rails_by_layer {string cat "$count on $name"}] {, }], vias up to [lindex $via_top end][listing misplaced [lsort -unique $misplaced]]"

# TopMetal1 straps
# The top's own straps are the pieces that reach outside the partitions. The
# copies of the partitions' supply pins that the floorplan adds lie wholly
# inside a partition and are left out.
proc inside_partition {box} {
  foreach inst $::placed {
    set footprint [$inst getBBox]
    if {[$box xMin] >= [$footprint xMin] && [$box xMax] <= [$footprint xMax] &&
        [$box yMin] >= [$footprint yMin] && [$box yMax] <= [$footprint yMax]} {
      return 1
    }
  }
  return 0
}

set top_straps [dict create VDD {} VSS {}]
set widths {}
foreach net $supplies {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer || [$box getDY] <= [$box getDX] || [inside_partition $box]} {
        continue
      }
      dict lappend top_straps [$net getName] [list [$box xMin] [$box xMax]]
      lappend widths [microns [$box getDX]]
    }
  }
}
dict for {net straps} $top_straps {
  dict set top_straps $net [lsort -unique $straps]
}
set widths [lsort -unique -real $widths]
set odd_widths [lmap width $widths {expr {[same $width $strap_width] ? [continue] : $width}}]
result "$strap_layer strap width" [expr {[llength $widths] && ![llength $odd_widths]}] \
  "[join $widths {, }] um, setting $strap_width um"

proc centres {straps} {
  return [lsort -real -unique [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $::units}}]]
}

proc off_pitch {centres} {
  set steps {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    set step [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
    if {![same $step $::strap_pitch]} {
      lappend steps [format "%.2f at %.2f" $step [lindex $centres $index]]
    }
  }
  return $steps
}

set ground [centres [dict get $top_straps VSS]]
set power [centres [dict get $top_straps VDD]]
if {[llength $ground] > 1 && [llength $power] > 1} {
  set breaks [concat [off_pitch $ground] [off_pitch $power]]
  set offset [expr {fmod([lindex $power 0] - [lindex $ground 0] + $strap_pitch, $strap_pitch)}]
  result "$strap_layer strap pitch" [expr {![llength $breaks] && [same $offset [expr {$strap_pitch / 2}]]}] \
    [format "%d VSS from %.2f um, %d VDD from %.2f um, every %.2f um, VDD %.2f um east of VSS%s" \
      [llength $ground] [lindex $ground 0] [llength $power] [lindex $power 0] $strap_pitch $offset [listing {steps off the pitch} $breaks]]
} else {
  result "$strap_layer strap pitch" 0 "[llength $ground] VSS and [llength $power] VDD straps of the top outside the partitions"
}

# The partitions' own straps, placed
set partition_straps {}
set partition_widths {}
set turned {}
foreach inst $placed {
  set footprint [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] $orient"
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        if {$orient in {MY R180}} {
          set west [expr {[$footprint xMax] - [$box xMax]}]
          set east [expr {[$footprint xMax] - [$box xMin]}]
        } else {
          set west [expr {[$footprint xMin] + [$box xMin]}]
          set east [expr {[$footprint xMin] + [$box xMax]}]
        }
        lappend partition_straps [list [$inst getName] [$mterm getName] $west $east]
        lappend partition_widths [microns [$box getDX]]
      }
    }
  }
}
set master_pitch {}
array set strap_count {VSS 0 VDD 0}
if {[llength $placed]} {
  set first [[lindex $placed 0] getName]
  foreach net {VSS VDD} {
    set own [centres [lmap strap $partition_straps {
      expr {[lindex $strap 0] eq $first && [lindex $strap 1] eq $net ? [lrange $strap 2 3] : [continue]}
    }]]
    lappend master_pitch {*}[off_pitch $own]
    set strap_count($net) [llength $own]
  }
}
set partition_widths [lsort -unique -real $partition_widths]
set odd_widths [lmap width $partition_widths {expr {[same $width $strap_width] ? [continue] : $width}}]
result "partition straps on the top's width and pitch" \
  [expr {[llength $partition_straps] && ![llength $turned] && ![llength $odd_widths] && ![llength $master_pitch]}] \
  "$partition $strap_count(VSS) VSS and $strap_count(VDD) VDD straps [join $partition_widths {, }] um wide[listing {steps off the pitch} $master_pitch][listing turned $turned]"

set unmatched {}
foreach strap $partition_straps {
  lassign $strap name net west east
  set found 0
  foreach top [dict get $top_straps $net] {
    if {abs([lindex $top 0] - $west) <= 1 && abs([lindex $top 1] - $east) <= 1} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend unmatched [format "%s %s at %.2f" $name $net [microns $west]]
  }
}
result "top straps over the partitions' straps" [expr {[llength $partition_straps] && ![llength $unmatched]}] \
  "[expr {[llength $partition_straps] - [llength $unmatched]}] of [llength $partition_straps] partition straps with a top strap of their net on the same track[listing unmatched $unmatched]"

# scan chains
# The chains are stitched after placement, so here we count the scan flops
# of each clock and split them over the clock's chains as the stitcher does.
set top_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set partition_inputs 0
foreach inst $placed {
  incr partition_inputs [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in*}]]
}
set own_inputs [expr {$top_inputs - $partition_inputs}]
set planned_chains [tcl::mathop::+ {*}[dict values $top_chains]]
result "chains of the top's own flops" [expr {$own_inputs == $planned_chains}] \
  "$top_inputs scan inputs less $partition_inputs of the partitions, plan [join [lmap {clock count} $top_chains {string cat "$count on $clock"}] {, }]"

set flops_on [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source "untraced"
  set seen {}
  while {$net ne "NULL" && $net ni $seen} {
    lappend seen $net
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "undriven"
      break
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  dict incr flops_on $source
}
set strange [lmap clock [dict keys $flops_on] {expr {[dict exists $top_chains $clock] ? [continue] : $clock}}]
result "scan flops by clock" [expr {[dict size $flops_on] && ![llength $strange]}] \
  "[join [lmap {clock count} $flops_on {string cat "$count on $clock"}] {, }][listing {on no planned clock} $strange]"
dict for {clock chains} $top_chains {
  set flops [expr {[dict exists $flops_on $clock] ? [dict get $flops_on $clock] : 0}]
  set longest [expr {($flops + $chains - 1) / $chains}]
  result "chain length on $clock" [expr {$flops && $longest <= $chain_length_max}] \
    "$flops flops over [expr {$chains == 1 ? "one chain" : "$chains chains"}], the longest $longest, at most $chain_length_max"
}
# report
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failed 0
foreach line $results {
  lassign $line name verdict detail
  puts $report [format "%-46s %-4s  %s" $name $verdict $detail]
  if {$verdict ne "pass"} {
    incr failed
  }
}
puts $report "note: the stitched chains are checked at the scan stage ($build_dir/reports/scan_chains.rpt), which follows placement"
puts $report "[expr {[llength $results] - $failed}] passed, $failed failed"
close $report
puts [exec cat $report_file]
if {$failed} {
  utl::error FLW 135 "$failed top floorplan checks failed"
}
