# bpc_quad ECO beam_off on release 1.1's final partition
#
# Runs in the patched copy of the project (build/beam_off/root), so that
# common.tcl's build folder is the copy's and the constraints are the
# patched ones. ECO_STEP=edit adds the logic to the start database, places
# it and routes the touched nets. ECO_STEP=repair repairs the new nets on
# the edit's extraction, in a session of its own, and routes them.
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl
source flow/lib/reroute.tcl

set step $::env(ECO_STEP)
set source [dict get {edit start repair edit} $step]
read_db $build_dir/$source.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_extracted_parasitics $build_dir/${source}_extracted
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing ${step}_before
report_clock_checks ${step}_before

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Every cell and net that the ECO adds carries this in its name, and the
# registers are named as the patched RTL's synthesis names them.
set prefix beam_off

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 601 "cannot create $name ($master)"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 602 "cannot create net $name"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc load_count {net} {
  return [llength [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]]
}

proc location {inst} {
  return [$inst getLocation]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

# The source of a net through buffers and delay cells: the driving iterm of the first net
# up the chain that no buffer drives, or the port's bterm.
proc signal_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [lindex [$net getBTerms] 0]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
}

# A tap of an input port's signal near a point: a new buffer on the net below
# the port's input buffer and any hold delay cells whose driver lies nearest
# the point and which has room for one more load. The port's own net is never
# tapped, since the pin keeps its single input buffer.
proc signal_tap {port x y} {
  global clock_max_fanout
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 603 "no port $port"
  }
  set pending {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set best ""
  set best_distance inf
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {[load_count $net] >= $clock_max_fanout} {
      continue
    }
    lassign [[net_driver $net] getAvgXY] - driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 604 "no net of $port below its input buffer has room for a load"
  }

  # The configuration nets carry the partition's longest input paths, north
  # to the tables' pending registers. A new wire on them cost up to 0.11 ns
  # there (run E1), so each tap is a buffer beside the net's driver, and the
  # tapped net gains only a short stub.
  global prefix
  set name ${prefix}_tap_[string map {[ _ ] ""} $port]
  lassign [[net_driver $best] getAvgXY] - driver_x driver_y
  set buffer [new_cell sg13g2_buf_1 $name $driver_x $driver_y]
  set tap [new_net ${name}_net]
  attach $buffer A $best
  attach $buffer X $tap
  return $tap
}

proc port_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# scan chains
# Each chain is walked from its scan input along the flops' scan-data pins,
# through buffers, to its scan output. Returns {port {flops}} per chain.
proc scan_load {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 605 "[llength $found] scan-data loads below net [$net getName]"
  }
  return [lindex $found 0]
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach port [port_bits scan_in] {
    set flops {}
    set flop [scan_load [[$block findBTerm $port] getNet]]
    while {$flop ne ""} {
      if {[llength $flops] > 5000} {
        utl::error FLW 606 "chain from $port does not end"
      }
      lappend flops $flop
      set flop [scan_load [[$flop findITerm Q] getNet]]
    }
    lappend chains $port $flops
  }
  return $chains
}

proc write_chain_report {file chains} {
  global design
  set handle [open $file w]
  puts $handle "# scan chains of $design after the beam_off ECO, walked by eco/beam_off/eco.tcl"
  puts $handle [format "%-6s %-8s %6s  %-52s %s" chain clock length "first flop" "last flop"]
  set total 0
  dict for {port flops} $chains {
    regexp {\[(\d+)\]} $port -> index
    puts $handle [format "%-6d %-8s %6d  %-52s %s" $index clk [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
  }
  puts $handle "\n$total scan flops on [dict size $chains] chains"
  close $handle
}

# Cells that input ports reach before a register or a macro.
proc input_cone {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $cells $inst]} {
        continue
      }
      dict set cells $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Whether a placed cell overlaps another placed cell.
proc overlaps_another {inst} {
  set box [$inst getBBox]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

if {$step eq "edit"} {
  set chains_before [scan_chains]

  # decode of table address 0x201
  # The two-input and three-input gates of the restricted library compare
  # all ten address bits and the valid.
  set decode_at [centroid [lmap port [list cfg_valid {*}[port_bits cfg_addr]] {port_location $port}]]
  lassign $decode_at x y
  set bits [dict create]
  foreach port [port_bits cfg_addr] {
    regexp {\[(\d+)\]} $port -> index
    dict set bits $index [signal_tap $port $x $y]
  }
  set valid [signal_tap cfg_valid $x $y]
  set low_zero [new_net ${prefix}_address_low_zero]
  set middle_zero [new_net ${prefix}_address_middle_zero]
  set high_zero [new_net ${prefix}_address_high_zero]
  set ends_one [new_net ${prefix}_address_ends_one]
  set middle_all_zero [new_net ${prefix}_address_zeros]
  set request [new_net ${prefix}_request]
  set gate [new_cell sg13g2_nor3_1 ${prefix}_decode_low $x $y]
  attach $gate A [dict get $bits 1]
  attach $gate B [dict get $bits 2]
  attach $gate C [dict get $bits 3]
  attach $gate Y $low_zero
  set gate [new_cell sg13g2_nor3_1 ${prefix}_decode_middle $x $y]
  attach $gate A [dict get $bits 4]
  attach $gate B [dict get $bits 5]
  attach $gate C [dict get $bits 6]
  attach $gate Y $middle_zero
  set gate [new_cell sg13g2_nor2_1 ${prefix}_decode_high $x $y]
  attach $gate A [dict get $bits 7]
  attach $gate B [dict get $bits 8]
  attach $gate Y $high_zero
  set gate [new_cell sg13g2_and3_1 ${prefix}_decode_ends $x $y]
  attach $gate A [dict get $bits 0]
  attach $gate B [dict get $bits 9]
  attach $gate C $valid
  attach $gate X $ends_one
  set gate [new_cell sg13g2_and3_1 ${prefix}_decode_zeros $x $y]
  attach $gate A $low_zero
  attach $gate B $middle_zero
  attach $gate C $high_zero
  attach $gate X $middle_all_zero
  set gate [new_cell sg13g2_and2_1 ${prefix}_decode $x $y]
  attach $gate A $ends_one
  attach $gate B $middle_all_zero
  attach $gate X $request

  # BEAM_OFF, one scan flop per local beam with its load multiplexer
  # The flops stand by the configuration data pins. They take the core reset
  # and the scan enable through buffers of their own, hung on the nets of
  # the nearest register, so that no existing net gains more than one load.
  lassign [centroid [lmap port [port_bits cfg_data] {port_location $port}]] x y
  set template ""
  set template_distance inf
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set reset_source [signal_source [[$inst findITerm RESET_B] getNet]]
    set enable_source [signal_source [[$inst findITerm SCE] getNet]]
    if {[$reset_source getName] ne "rst_n" || [$enable_source getName] ne $scan_enable_port} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $template_distance} {
      set template $inst
      set template_distance $distance
    }
  }
  if {$template eq ""} {
    utl::error FLW 607 "no scan flop on the core reset and the scan enable"
  }
  set background [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {u_fetch.background?\[0?\]*}] 0]
  if {$background eq ""} {
    utl::error FLW 608 "no BACKGROUND register"
  }
  set flop_master [[[$block findInst $background] getMaster] getName]
  set reset [new_net ${prefix}_reset_n]
  set gate [new_cell sg13g2_buf_2 ${prefix}_reset_buffer $x $y]
  attach $gate A [[$template findITerm RESET_B] getNet]
  attach $gate X $reset
  set scan_enable [new_net ${prefix}_scan_enable]
  set gate [new_cell sg13g2_buf_2 ${prefix}_scan_enable_buffer $x $y]
  attach $gate A [[$template findITerm SCE] getNet]
  attach $gate X $scan_enable

  set flops {}
  set states {}
  for {set beam 0} {$beam < 4} {incr beam} {
    set name [string map [list "background\\\[0\\\]" "beam_off\\\[$beam\\\]"] $background]
    set state [new_net ${prefix}_state_$beam]
    set next [new_net ${prefix}_next_$beam]
    set flop [new_cell $flop_master $name $x $y]
    attach $flop D $next
    attach $flop Q $state
    attach $flop RESET_B $reset
    attach $flop SCE $scan_enable
    set mux [new_cell sg13g2_mux2_1 ${prefix}_load_$beam $x $y]
    attach $mux A0 $state
    attach $mux A1 [signal_tap cfg_data\[$beam\] $x $y]
    attach $mux S $request
    attach $mux X $next
    lappend flops $flop
    lappend states $state
  }
  utl::info FLW 611 "BEAM_OFF registers: [lmap flop $flops {$flop getName}]"

  # output gating
  # Each output register's D comes from an inverter and a NAND2 whose other
  # input carries output_enable through buffers. That input moves to a new
  # net, output_enable and not BEAM_OFF bit j, one NOR2B per beam.
  set enable_register [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] u_timebase.output_enable*] 0]
  set enable_q [[$block findInst $enable_register] findITerm Q]
  for {set beam 0} {$beam < 4} {incr beam} {
    set pins {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set name [lindex [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] \
        "g_beam?\\\[$beam?\\\].u_interpolator.result?\\\[$bit?\\\]*"] 0]
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        utl::error FLW 612 "no output register for beam $beam bit $bit"
      }
      set inverter [net_driver [[$flop findITerm D] getNet]]
      if {$inverter eq "" || ![string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]] ||
          [load_count [$inverter getNet]] != 1} {
        utl::error FLW 613 "$name: D is not the only load of an inverter"
      }
      set nand [net_driver [[[$inverter getInst] findITerm A] getNet]]
      if {$nand eq "" || ![string match sg13g2_nand2_* [[[$nand getInst] getMaster] getName]] ||
          [load_count [$nand getNet]] != 1} {
        utl::error FLW 614 "$name: the inverter is not the only load of a NAND2"
      }
      set found ""
      foreach pin {A B} {
        set iterm [[$nand getInst] findITerm $pin]
        if {[signal_source [$iterm getNet]] eq $enable_q} {
          set found $iterm
        }
      }
      if {$found eq ""} {
        utl::error FLW 615 "$name: no NAND2 input carries output_enable"
      }
      lappend pins $found
    }
    lassign [centroid [lmap pin $pins {lrange [$pin getAvgXY] 1 2}]] x y
    set enable [new_net ${prefix}_enable_$beam]
    set gate [new_cell sg13g2_nor2b_1 ${prefix}_gate_$beam $x $y]
    attach $gate A [lindex $states $beam]
    attach $gate B_N [[lindex $pins 0] getNet]
    attach $gate Y $enable
    foreach pin $pins {
      $pin disconnect
      $pin connect $enable
    }
  }

  # clock
  # The four flops share one new leaf buffer, hung on an ungated net of the
  # tree whose arrival brings them to the output registers' mean arrival.
  # A leaf holds eight sinks at most, and some leaves lie below gates that
  # pass only the even edges of the fetch rounds.
  set output_clocks [lmap flop [$block getInsts] {
    expr {[string match {g_beam*u_interpolator.result*} [$flop getName]] ? [$flop findITerm CLK] : ""}
  }]
  set output_clocks [lsearch -all -inline -not -exact $output_clocks ""]
  set target [mean_arrival $output_clocks]
  set clock_pins [lmap flop $flops {$flop findITerm CLK}]
  if {![hang_clock_pins $clock_pins $target ${prefix}_clock]} {
    utl::error FLW 616 "the BEAM_OFF flops found no clock net"
  }
  set leaf [[lindex $clock_pins 0] getNet]
  set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]
  set reached [clock_arrival [lindex $clock_pins 0]]
  set sinks [load_count $parent]
  utl::info FLW 617 [format "BEAM_OFF clock: leaf %s with %d sinks on %s with %d sinks, arrival %.3f ns, output registers %.3f ns" \
    [$leaf getName] [load_count $leaf] [$parent getName] $sinks $reached $target]
  if {$sinks > $clock_max_fanout || [load_count $leaf] != 4} {
    utl::error FLW 618 "BEAM_OFF clock nets hold more sinks than the leaf limit"
  }
  foreach pin $clock_pins {
    if {[gate_above $pin] ne ""} {
      utl::error FLW 619 "[[$pin getInst] getName] is clocked below a clock gate"
    }
  }
  if {abs($reached - $target) > $tree_balance_tolerance} {
    utl::error FLW 620 [format "BEAM_OFF clock arrival %.3f ns is over %.2f ns from the output registers' %.3f ns" \
      $reached $tree_balance_tolerance $target]
  }

  # scan
  # The four flops enter the chain whose link lies nearest, ahead of the
  # flop that ends that link.
  set nearest ""
  set nearest_distance inf
  lassign [location [lindex $flops 0]] x y
  dict for {port chain} $chains_before {
    foreach flop [lrange $chain 1 end] {
      lassign [location $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $flop
        set nearest_distance $distance
      }
    }
  }
  set link [[$nearest findITerm SCD] getNet]
  attach [lindex $flops 0] SCD $link
  for {set beam 1} {$beam < 4} {incr beam} {
    attach [lindex $flops $beam] SCD [lindex $states [expr {$beam - 1}]]
  }
  attach $nearest SCD [lindex $states 3]
  set chains_after [scan_chains]
  dict for {port chain} $chains_after {
    set change [expr {[llength $chain] - [llength [dict get $chains_before $port]]}]
    if {$change} {
      utl::info FLW 621 "$port: [llength [dict get $chains_before $port]] flops, now [llength $chain], ahead of [$nearest getName]"
    }
  }
  write_chain_report $report_dir/scan_chains.rpt $chains_after
  if {[tcl::mathop::+ {*}[lmap {port chain} $chains_after {llength $chain}]] !=
      [tcl::mathop::+ {*}[lmap {port chain} $chains_before {llength $chain}]] + 4} {
    utl::error FLW 622 "the chains did not gain the four BEAM_OFF flops"
  }

  estimate_parasitics -placement
  read_extracted_parasitics $build_dir/${source}_extracted
}

if {$step eq "repair"} {
  # Only the ECO's own nets and cells may change. Repair may add cells on
  # them, with names of its own, and those are the ECO's too.
  set held {}
  foreach inst [$block getInsts] {
    if {![string match *$prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![string match *$prefix* [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  estimate_parasitics -placement
  read_extracted_parasitics $build_dir/${source}_extracted
  unset_case_analysis [get_ports $scan_control_ports]
  repair_design -cap_margin 20 -slew_margin 20
  set_case_analysis 0 [get_ports $scan_control_ports]
  repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
  repair_hold_with_scan 0.08

  # stripe segment budget
  # The ECO's constraints give stripe_seg the top's measured side, 3.25 ns
  # where 1.1 had 2.5 ns, and five delay-table address paths then missed by
  # up to 0.347 ns at 8.0 ns (run E3). Each pin's hold buffer is a buf_1
  # that drives the 0.2 pF wire into the partition. The cells of the
  # segment's input cone are sized up in place, and a cell that would then
  # overlap another goes back to its old size, so that none moves.
  set cone [input_cone [port_bits stripe_seg]]
  foreach inst $cone {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  set cone_masters [dict create]
  foreach inst $cone {
    dict set cone_masters $inst [$inst getMaster]
  }
  # A cell with no room to grow is held at its size, and a second pass sizes
  # the cells after it or buffers its net (E4: stripe_seg[5]'s buf_1 stood
  # between two cells and kept 0.33 ns of the miss).
  set resized 0
  foreach buffering {0 1} {
    set options [list -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap]
    if {!$buffering} {
      lappend options -skip_buffering
    }
    repair_timing {*}$options
    dict for {inst master} $cone_masters {
      if {[$inst getMaster] ne $master && [overlaps_another $inst]} {
        $inst swapMaster $master
        $inst setDoNotTouch 1
      }
    }
  }
  dict for {inst master} $cone_masters {
    if {[$inst getMaster] ne $master} {
      incr resized
    }
  }
  utl::info FLW 623 "$resized cells of the stripe_seg input cone sized up in place"
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# place and route
utl::info FLW 169 "[pull_new_cells_off_walls $snapshot] new cells moved to their driver's side of a wall"
place_changed_cells $snapshot $report_dir/${step}_violations.rpt
report_stage_timing ${step}_placed
route_changed_nets $step $snapshot
report_design_area
report_hold_buffers $step

# cells that the ECO added, by master
set masters [dict get $snapshot masters]
set added [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]] && [$inst getMaster] ne "NULL" &&
      ![string match sg13g2_fill_* $master] && ![string match sg13g2_decap_* $master]} {
    dict incr added $master
  }
}
set handle [open $report_dir/${step}_cells_added.rpt w]
puts $handle "# cells added by the beam_off ECO step $step, without fill"
dict for {master count} $added {
  puts $handle [format "%-24s %4d" $master $count]
}
puts $handle [format "%-24s %4d" total [tcl::mathop::+ 0 {*}[dict values $added]]]
close $handle
puts [exec cat $report_dir/${step}_cells_added.rpt]
save_stage $step
