# Clock tree queries and edits for the tree and route stages

source flow/$level/clock.tcl

proc timing_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Late arrival at the slow corner or early arrival at the fast one (ns).
proc clock_arrival {iterm {side late}} {
  set property [expr {$side eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property [timing_pin $iterm] $property]
}

# Arrivals after an edit of the tree. Before routing every net is estimated
# again. On a routed design the edited nets lose their extracted parasitics
# and are timed from pin loads alone until they are routed.
proc retime_clock {} {
  if {![info exists ::clock_parasitics] || $::clock_parasitics ne "extracted"} {
    estimate_parasitics -placement
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Nets of a tree from its root net through buffers (and with gates, through
# the clock gates too) down to the flops, gates and macros.
proc tree_nets {root {gates 0}} {
  set pending [list $root]
  set nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [$inst findITerm X]
      } elseif {$gates && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc clock_root_net {} {
  return [[[ord::get_db_block] findBTerm $::clock_port] getNet]
}

# Whether a wire between two points would run over a wall of macros, which
# the global router does rather than take the passage beside it.
proc crosses_wall {x1 y1 x2 y2} {
  global walls macros
  if {![info exists ::wall_spans]} {
    set ::wall_spans {}
    foreach wall $walls {
      set boxes [lmap role $wall {[find_macro {*}[dict get $macros $role]] getBBox}]
      lappend ::wall_spans [list [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    }
  }
  foreach span $::wall_spans {
    lassign $span right bottom top
    if {max($x1, $x2) < $right && (($y1 < $bottom && $y2 > $top) || ($y2 < $bottom && $y1 > $top))} {
      return 1
    }
  }
  return 0
}

# A cell placed inside a fence joins it, or legalization would push it out.
proc join_fence {inst} {
  lassign [$inst getLocation] x y
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# The clock gate above a clock pin, or "" on the free tree.
proc gate_above {iterm} {
  while {[set driver [net_driver [$iterm getNet]]] ne ""} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Clock pins of the flops, by the gate above them ("" for the free tree).
# Spare flops have their clocks tied and stay out.
proc register_clock_pins {} {
  set groups [dict create "" {}]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    dict lappend groups [gate_above $iterm] $iterm
  }
  return $groups
}

proc mean_arrival {iterms {side late}} {
  set sum 0.0
  foreach iterm $iterms {
    set arrival [clock_arrival $iterm $side]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      utl::error FLW 344 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Clock pins of the SRAMs, and the flops that feed or capture each SRAM.
proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pins [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
        sta::sta_to_db_pin $pin
      }]
      dict set found $inst $pins
    }
  }
  return $found
}

# How far an SRAM is clocked ahead of its flops: its own entry in
# sram_clock_advances, else sram_clock_advance. A negative value clocks it
# after them.
proc sram_advance {inst} {
  global sram_clock_advance
  if {[info exists ::sram_clock_advances] && [dict exists $::sram_clock_advances [$inst getName]]} {
    return [dict get $::sram_clock_advances [$inst getName]]
  }
  return $sram_clock_advance
}

proc sram_neighbours {inst} {
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set ends [concat [get_fanin -to $inputs -startpoints_only -flat] \
              [get_fanout -from $outputs -endpoints_only -flat]]
  set clock_pins {}
  foreach pin $ends {
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set other [[sta::sta_to_db_pin $pin] getInst]
    if {$other eq $inst || [[$other getMaster] isBlock]} {
      continue
    }
    foreach iterm [$other getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        dict set clock_pins $iterm 1
      }
    }
  }
  return [dict keys $clock_pins]
}

# How far an arrival misses its target. With buffers in series allowed, an
# arrival early by d counts as d / 4, since the buffers can make it up.
proc hang_miss {arrival target chain} {
  set early [expr {$target - $arrival}]
  return [expr {$chain && $early > 0 ? $early / 4 : abs($early)}]
}

# Drives clock pins from a new buffer that hangs on the trunk net whose
# arrival brings the pins nearest the target (ns, late, slow corner). Each
# attempt measures the arrival reached and corrects the estimate of the new
# buffer's own delay. Pins that the move would bring no nearer the target
# than the tolerance go back where they stood. With a chain, up to that many
# buffers in series make up an arrival that is still early. With a limit,
# the pins move for their slew, and go back only if they would land further
# than the limit from the target. Returns 1 if the pins moved.
proc hang_clock_pins {pins target name {reach ""} {chain 0} {limit ""}} {
  global hang_buffer hang_delay hang_tolerance hang_reach hang_attempts clock_max_fanout macro_halo
  if {$reach eq ""} {
    set reach $hang_reach
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # place beside the pins, outside a macro's halo
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  set owner [[lindex $pins 0] getInst]
  if {[[$owner getMaster] isBlock]} {
    set box [$owner getBBox]
    set halo [expr {round([lindex $macro_halo 1] * $units)}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
  }
  set x [expr {round($x)}]
  set y [expr {round($y)}]

  set first [lindex $pins 0]
  set before_nets [lmap pin $pins {$pin getNet}]
  set before [expr {[$first getNet] eq "NULL" ? "" : [clock_arrival $first]}]

  # Pins below a clock gate stay below it.
  set root [clock_root_net]
  if {[$first getNet] ne "NULL" && [set gate [gate_above $first]] ne ""} {
    set root [[$gate findITerm GCLK] getNet]
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hang_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  join_fence $buffer
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm X] connect $net
  set input [$buffer findITerm A]

  # A clock gate drives too weakly to take another wire, and no wire may run
  # over a wall.
  set candidates {}
  foreach trunk [tree_nets $root] {
    set driver [net_driver $trunk]
    if {$driver eq "" || [llength [$trunk getITerms]] > $clock_max_fanout ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
    if {$distance <= $reach && ![crosses_wall $driver_x $driver_y $x $y]} {
      lappend candidates [list $trunk $driver $distance]
    }
  }
  if {![llength $candidates] && $before eq ""} {
    utl::error FLW 160 "no clock net within $reach um of $name"
  }

  set local $hang_delay
  set tried {}
  set best {}
  set nearest [tcl::mathfunc::min inf {*}[lmap candidate $candidates {
    hang_miss [expr {[clock_arrival [lindex $candidate 1]] + $local}] $target $chain
  }]]
  set hopeless [expr {$limit eq "" && $before ne "" && $nearest >= abs($before - $target) - $hang_tolerance}]
  for {set attempt 0} {!$hopeless && $attempt < $hang_attempts} {incr attempt} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate trunk driver distance
      if {$trunk in $tried} {
        continue
      }
      set score [expr {[hang_miss [expr {[clock_arrival $driver] + $local}] $target $chain] + 0.0005 * $distance}]
      lappend ranked [list $score $trunk $driver]
    }
    if {![llength $ranked]} {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] - trunk driver
    lappend tried $trunk
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $trunk
    retime_clock
    set reached [clock_arrival $first]
    set local [expr {$reached - [clock_arrival $driver]}]
    if {![llength $best] || [hang_miss $reached $target $chain] < [hang_miss [lindex $best 1] $target $chain]} {
      set best [list $trunk $reached]
    }
    if {[hang_miss $reached $target $chain] <= $hang_tolerance} {
      break
    }
  }
  lassign $best trunk reached
  if {$hopeless || ![llength $best]} {
    set worse 1
  } elseif {$limit ne ""} {
    set worse [expr {abs($reached - $target) > $limit}]
  } else {
    set worse [expr {$before ne "" && abs($before - $target) <= abs($reached - $target) + $hang_tolerance}]
  }
  if {$worse} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    foreach pin $pins before_net $before_nets {
      $pin connect $before_net
    }
    retime_clock
    utl::info FLW 164 [format "%s: target %.3f ns, kept at %.3f ns" $name $target $before]
    return 0
  }
  if {[$input getNet] ne $trunk} {
    $input disconnect
    $input connect $trunk
    retime_clock
  }

  # buffers in series for an arrival still early
  set links 0
  while {$links < $chain && $reached < $target - $hang_tolerance} {
    set link [odb::dbInst_create $block [[ord::get_db] findMaster $hang_buffer] ${name}_delay_$links]
    $link setLocation $x $y
    $link setPlacementStatus PLACED
    join_fence $link
    set link_net [odb::dbNet_create $block ${name}_delay_net_$links]
    $link_net setSigType CLOCK
    $input disconnect
    $input connect $link_net
    [$link findITerm X] connect $link_net
    set input [$link findITerm A]
    $input connect $trunk
    retime_clock
    set previous $reached
    set reached [clock_arrival $first]
    incr links
    if {$reached > $target && $reached - $target > $target - $previous} {
      foreach iterm [$link_net getITerms] {
        if {[$iterm getInst] ne $link} {
          set input $iterm
        }
      }
      odb::dbInst_destroy $link
      odb::dbNet_destroy $link_net
      $input connect $trunk
      retime_clock
      set reached $previous
      incr links -1
      break
    }
  }
  utl::info FLW 161 [format "%s: target %.3f ns, reached %.3f ns from %s through %d buffers" \
    $name $target $reached [$trunk getName] [expr {$links + 1}]]
  return 1
}

# Flop clock pins below a clock pin, through buffers and gates.
proc flops_below {iterm} {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set output [$inst findITerm X]
  } elseif {[[$inst getMaster] isBlock]} {
    return {}
  } else {
    return [list $iterm]
  }
  set found {}
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend found {*}[flops_below $load]
    }
  }
  return $found
}

# From the root down, each buffer or gate whose flops lie on average further
# than the tolerance from the target moves to the trunk point that brings
# them onto it, and its loads are looked at after it.
proc balance_tree {target tolerance} {
  set pending {}
  foreach iterm [[clock_root_net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending $iterm
    }
  }
  set moved 0
  set tries 0
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set flops [flops_below $iterm]
    if {![llength $flops]} {
      continue
    }
    set off [expr {[mean_arrival $flops] - $target}]
    if {abs($off) > $tolerance} {
      incr moved [hang_clock_pins [list $iterm] [expr {[clock_arrival $iterm] - $off}] clock_balance_$tries]
      incr tries
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
    foreach load [[$output getNet] getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && ([string match sg13g2_buf_* $master] || [is_clock_gate [$load getInst]])} {
        lappend pending $load
      }
    }
  }
  return $moved
}

# Tree buffers left without loads once their sinks hang elsewhere.
# A buffer is idle when its net drives nothing but antenna diodes. A slew
# edit of the partition's ECO moved the only flop off a crossing buffer
# that the router had given a diode, and the buffer stayed, a buf_16 on a
# net with no clock pin (C18).
proc remove_idle_clock_buffers {} {
  global antenna_diode
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [tree_nets [clock_root_net] 1] {
      set driver [net_driver $net]
      if {$driver eq "" || [llength [$net getBTerms]]} {
        continue
      }
      set diodes {}
      set loads 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
          continue
        }
        if {[info exists antenna_diode] && [[[$iterm getInst] getMaster] getName] eq $antenna_diode} {
          lappend diodes [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads} {
        foreach diode $diodes {
          odb::dbInst_destroy $diode
        }
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
        set found 1
        break
      }
    }
  }
  return $removed
}

# Insertion delay and spread of the flops, per gate, the SRAMs against their
# neighbours, and the skew that OpenSTA reports.
proc report_clock_tree {stage} {
  global report_dir slow_corner corners sram_clock_advance
  set file $report_dir/${stage}_clock.rpt
  set handle [open $file w]
  set groups [register_clock_pins]
  set all [concat {*}[dict values $groups]]
  foreach side {late early} corner $corners {
    set arrivals [lmap iterm $all {clock_arrival $iterm $side}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $handle [format "%-16s %-5s insertion delay min %.3f mean %.3f max %.3f ns, spread %.3f ns over %d flops" \
      $corner $side $low $mean $high [expr {$high - $low}] [llength $arrivals]]
  }

  puts $handle "\nflops by gate, late arrival at $slow_corner (ns)"
  puts $handle [format "%-50s %5s %7s %7s %7s" gate flops min mean max]
  dict for {gate iterms} $groups {
    set arrivals [lmap iterm $iterms {clock_arrival $iterm}]
    puts $handle [format "%-50s %5d %7.3f %7.3f %7.3f" [expr {$gate eq "" ? "(free tree)" : [$gate getName]}] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
  }

  puts $handle "\nSRAM clock against the flops that feed or capture it (ns at $slow_corner, planned offset per SRAM)"
  puts $handle [format "%-45s %-6s %5s  %8s %8s %8s %8s  %8s %8s %8s" SRAM pin flops \
    "slow" "flops" offset planned "fast" "flops" offset]
  dict for {inst pins} [sram_clock_pins] {
    set neighbours [sram_neighbours $inst]
    foreach pin $pins {
      if {[$pin getNet] eq "NULL"} {
        continue
      }
      set slow [clock_arrival $pin late]
      set fast [clock_arrival $pin early]
      set slow_flops [mean_arrival $neighbours late]
      set fast_flops [mean_arrival $neighbours early]
      puts $handle [format "%-45s %-6s %5d  %8.3f %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f" [$inst getName] \
        [[$pin getMTerm] getName] [llength $neighbours] $slow $slow_flops [expr {$slow - $slow_flops}] \
        [expr {-[sram_advance $inst]}] $fast $fast_flops [expr {$fast - $fast_flops}]]
    }
  }
  puts $handle ""
  close $handle
  foreach {kind corner} [list -setup $slow_corner -hold [lindex $corners 1]] {
    tee -file $file -append -quiet [list report_clock_skew $kind -scenes $corner -digits 3]
  }
  puts [exec cat $file]
}

# The shift links run from each flop's output to the next one's scan input,
# which the functional case analysis hides, so hold is repaired and reported
# with the scan controls free as well.
proc repair_hold_with_scan {margin} {
  global scan_control_ports
  unset_case_analysis [get_ports $scan_control_ports]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports $scan_control_ports]
}

proc report_scan_hold {stage} {
  global report_dir corners scan_control_ports
  unset_case_analysis [get_ports $scan_control_ports]
  set handle [open $report_dir/${stage}_summary.rpt a]
  puts $handle "\nhold with the scan controls free"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-18s hold worst slack %8.3f ns  TNS %10.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  close $handle
  set_case_analysis 0 [get_ports $scan_control_ports]
}

# A spare cell whose inputs all still hang on its group's ties.
proc idle_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

# Cells that hold repair added, by count and by share of the cell area. An
# idle spare delay cell is no hold buffer.
proc report_hold_buffers {stage} {
  global report_dir hold_buffer_cell hold_area_limit
  set count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $hold_buffer_cell && ![idle_spare $inst]} {
      incr count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set share [expr {$hold_area / $cell_area}]
  set handle [open $report_dir/${stage}_hold_buffers.rpt w]
  puts $handle [format "hold buffers %d (%s), %.1f um2 of %.1f um2 cell area, %.2f%%, limit %.0f%%" \
    $count $hold_buffer_cell $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
  close $handle
  puts [exec cat $report_dir/${stage}_hold_buffers.rpt]
  if {$share > $hold_area_limit} {
    utl::error FLW 162 [format "hold buffers take %.1f%% of the cell area" [expr {100 * $share}]]
  }
}
