# Holds a level's floorplan, placement and flow settings to the floorplan and scan plan
# Run by openroad with LEVEL set. FLOORPLAN_DB and PLACE_DB may name other databases.

set level $::env(LEVEL)
set build_dir build/$level
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/spares.odb"}]
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place.odb"}]
source flow/$level/setup.tcl
source flow/lib/views.tcl

# plan
set utilization_target 0.52
set utilization_tolerance 0.02
set pin_sides {
  north {clk rst_n phase_in stripe_seg}
  south {pix_in_valid pix_in_data pix_out_valid pix_out_data cfg_valid cfg_addr cfg_data}
  west  {scan_en scan_mode scan_in scan_out}
}
set macro_orientations {row_buffer_0 R0 row_buffer_1 MX coefficient_table R0 delay_table R0}
set macro_order {row_buffer_0 row_buffer_1 coefficient_table delay_table}
set side_channel_min 160.0
set gap_min 70.0
set scan_chains 5
set chain_length_max 600
set clock_only_cells {sg13g2_buf_16 sg13g2_inv_16}
set top_signal_layer Metal5

set results {}
proc result {name pass detail} {
  global results
  lappend results [list $name [expr {$pass ? "pass" : "FAIL"}] $detail]
}

proc microns {value} {
  global units
  return [expr {$value / double($units)}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc macro_of_role {role} {
  global macros
  lassign [dict get $macros $role] master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match '$pattern'"
  }
  return [lindex $found 0]
}

foreach file [list $floorplan_db $place_db] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# utilization at the floorplan
# The project counts standard-cell area over the core less the macros'
# footprints, with the spare cells and without them. The plan's band holds
# for the first.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set without_spares [expr {($cell_area - $spare_area) / ($core_area - $macro_area)}]
result "utilization at floorplan" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% with spares (%.0f um2 of cells over %.0f - %.0f um2), %.1f%% without (%.0f um2 of spares), plan %.0f%% +- %.0f" \
    [expr {100 * $utilization}] $cell_area $core_area $macro_area [expr {100 * $without_spares}] $spare_area \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]

# the placed design from here on
read_db $place_db
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macro orientation and band order
set previous ""
foreach role $macro_order {
  set inst [macro_of_role $role]
  set orientation [$inst getOrient]
  set expected [dict get $macro_orientations $role]
  result "orientation of $role" [expr {$orientation eq $expected}] "[$inst getName] $orientation, plan $expected"
  if {$previous ne ""} {
    set below [[macro_of_role $previous] getBBox]
    set above [$inst getBBox]
    result "$role above $previous" [expr {[$above yMin] >= [$below yMax]}] \
      [format "%.2f um over %.2f um" [microns [$above yMin]] [microns [$below yMax]]]
  }
  set previous $role
}
set row_buffer_0 [[macro_of_role row_buffer_0] getBBox]
set row_buffer_1 [[macro_of_role row_buffer_1] getBBox]
set coefficient [[macro_of_role coefficient_table] getBBox]
set back_to_back [microns [expr {[$row_buffer_1 yMin] - [$row_buffer_0 yMax]}]]
result "row buffers back to back" [expr {$back_to_back <= 12.0}] [format "%.2f um apart" $back_to_back]
set channel [microns [expr {[$core xMax] - max([$row_buffer_0 xMax], [$row_buffer_1 xMax])}]]
result "side channel beside the row buffers" [expr {$channel >= $side_channel_min}] \
  [format "%.2f um, at least %.0f" $channel $side_channel_min]
set gap [microns [expr {[$core xMax] - [$coefficient xMax]}]]
result "gap beside the coefficient table" [expr {$gap >= $gap_min}] [format "%.2f um, at least %.0f" $gap $gap_min]

# keep-out in the gap
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [$coefficient xMax] && [$box xMax] >= [$core xMax] &&
      [$box yMin] <= [$coefficient yMin] && [$box yMax] >= [$coefficient yMax] && ![$blockage isSoft]} {
    set covered 1
    set keepout $box
  }
}
result "placement blockage over the gap" $covered "hard blockage from the table's east edge to the core's"
if {$covered} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [overlaps [$inst getBBox] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  result "gap free of cells" [expr {![llength $intruders]}] "[llength $intruders] cells inside [lrange $intruders 0 4]"
}

# north fence
# The delay side of the fetch unit must stand north of the coefficient table,
# and nothing else may.
set fence NULL
foreach region [$block getRegions] {
  if {[$region getName] eq "north"} {
    set fence $region
  }
}
result "north fence present" [expr {$fence ne "NULL" && [$fence getRegionType] eq "EXCLUSIVE"}] \
  "an exclusive region named north above the coefficient table"
if {$fence ne "NULL"} {
  set box [lindex [$fence getBoundaries] 0]
  result "north fence above the coefficient table" [expr {[$box yMin] >= [$coefficient yMax]}] \
    [format "from %.2f um, table top %.2f um" [microns [$box yMin]] [microns [$coefficient yMax]]]
  set outside {}
  set missing {}
  set strangers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] eq $fence}]
    if {[regexp {^u_fetch\.(offset_|delay_pending|delay_written)} $name] && !$member} {
      lappend missing $name
    }
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set cell [$inst getBBox]
    set inside [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
      [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
    if {$member && !$inside} {
      lappend outside $name
    } elseif {!$member && [overlaps $cell $box]} {
      lappend strangers $name
    }
  }
  result "delay-side registers in the north fence" [expr {![llength $missing]}] \
    "[llength $missing] not members [lrange $missing 0 3]"
  result "north fence members inside it" [expr {![llength $outside]}] "[llength $outside] outside [lrange $outside 0 3]"
  result "no other cell in the north fence" [expr {![llength $strangers]}] "[llength $strangers] inside [lrange $strangers 0 3]"
}

# pin sides and order
foreach {side names} $pin_sides {
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} {
        lappend bits [list 0 $bterm]
      } elseif {[string first "$name\[" $bterm_name] == 0 &&
                [regexp {\[(\d+)\]$} [string range $bterm_name [string length $name] end] -> index]} {
        lappend bits [list $index $bterm]
      }
    }
    if {![llength $bits]} {
      result "pins of $name" 0 "no such port"
      continue
    }
    set wrong {}
    set positions {}
    foreach bit [lsort -integer -index 0 $bits] {
      set bterm [lindex $bit 1]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [dict get {0 west 1 south 2 east 3 north} [lindex [lsort -real -index 1 [list \
        [list 0 [expr {$x - [$die xMin]}]] [list 1 [expr {$y - [$die yMin]}]] \
        [list 2 [expr {[$die xMax] - $x}]] [list 3 [expr {[$die yMax] - $y}]]]] 0 0]]
      if {$edge ne $side} {
        lappend wrong "[$bterm getName] on $edge"
      }
      lappend positions [expr {$side in {north south} ? $x : $y}]
    }
    set ordered [expr {$positions eq [lsort -integer $positions]}]
    result "pins of $name" [expr {![llength $wrong] && $ordered}] \
      "[llength $bits] on the $side edge[expr {$ordered ? ", bits in order" : ", bits out of order"}] [lrange $wrong 0 3]"
  }
}

# scan flops and chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[regexp {^sg13g2_sdf} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_df} $master]} {
    lappend plain [$inst getName]
  }
}
result "every flop a scan flop" [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 4]"
set chain_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
result "chain count" [expr {$chain_ports == $scan_chains}] "$chain_ports scan inputs, plan $scan_chains"
set longest [expr {int(ceil([llength $scan_flops] / double(max(1, $chain_ports))))}]
result "chain length" [expr {$longest <= $chain_length_max}] \
  "$longest flops in the longest of $chain_ports balanced chains, at most $chain_length_max"

# One clock per chain holds when every scan flop is clocked by the one clock.
set sources {}
foreach inst $scan_flops {
  set net [[$inst findITerm CLK] getNet]
  set seen {}
  while {$net ne "NULL" && [lsearch -exact $seen $net] < 0} {
    lappend seen $net
    if {[llength [$net getBTerms]]} {
      dict set sources [[lindex [$net getBTerms] 0] getName] 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      dict set sources "undriven [$net getName]" 1
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
}
result "one clock for every chain" [expr {[dict keys $sources] eq {clk}}] "scan flops clocked from: [dict keys $sources]"

# signal layers and clock-only cells
set layer_names {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_names [$layer getName]
  }
}
set top_index [lsearch -exact $layer_names $top_signal_layer]
set setting_top [lindex [split $signal_layers -] end]
result "signal layers in the flow" [expr {[lsearch -exact $layer_names $setting_top] <= $top_index}] \
  "$signal_layers, at most $top_signal_layer"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch -exact $layer_names [[$box getTechLayer] getName]] > $top_index} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [lsearch -exact $layer_names [[$shape getTechLayer] getName]] > $top_index} {
      lappend high [$net getName]
      break
    }
  }
}
result "signals on $top_signal_layer and below" [expr {![llength $high]}] "[llength $high] above [lrange $high 0 4]"
set missing {}
foreach cell $clock_only_cells {
  if {$cell ni $synth_dont_use || $cell ni $repair_dont_use} {
    lappend missing $cell
  }
}
result "clock-only cells kept from synthesis and repair" [expr {![llength $missing]}] "not excluded: $missing"

# report
set report [open $build_dir/reports/check_floorplan.rpt w]
set failed 0
foreach line $results {
  lassign $line name verdict detail
  puts $report [format "%-46s %-4s  %s" $name $verdict $detail]
  if {$verdict ne "pass"} {
    incr failed
  }
}
puts $report "[expr {[llength $results] - $failed}] passed, $failed failed"
close $report
puts [exec cat $build_dir/reports/check_floorplan.rpt]
if {$failed} {
  utl::error FLW 130 "$failed floorplan or scan checks failed"
}
