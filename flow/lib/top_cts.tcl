# Clock trees of the top: strip trees, partition feeds, balance, repair at both corners
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/bpc_top/reports.tcl
source flow/lib/macro_diodes.tcl

read_db $build_dir/scan.odb
read_timing_views
read_constraints $sdc_func
set_parasitics
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A clock buffer at a point (dbu) whose input takes a net, driving a net of
# its own.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $inst
}

# Buffers in series ahead of a clock pin until its arrival (late, slow
# corner) has risen by the delay. The last one is taken out again if the
# arrival lies nearer the target without it.
proc delay_clock_pin {iterm delay name {most 24}} {
  global hang_buffer hang_tolerance
  set start [clock_arrival $iterm]
  set target [expr {$start + $delay}]
  lassign [$iterm getAvgXY] - x y
  set reached $start
  set count 0
  while {$count < $most && $reached < $target - $hang_tolerance} {
    set previous $reached
    set buffer [add_clock_buffer ${name}_$count $hang_buffer $x $y [$iterm getNet]]
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
    retime_clock
    set reached [clock_arrival $iterm]
    incr count
    if {$reached > $target && $reached - $target > $target - $previous} {
      set output [[$buffer findITerm X] getNet]
      set input [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      retime_clock
      set reached $previous
      incr count -1
      break
    }
  }
  utl::info FLW 321 [format "%s: %.3f ns to %.3f ns (target %.3f) through %d buffers" \
    $name $start $reached $target $count]
  return $count
}

# From the given pins down, a buffer or gate whose flops are late on average
# moves to an earlier trunk net, and one whose flops are early gets buffers
# in series. An early branch never hangs on a later net, which could be one
# of its own.
proc balance_branches {iterms target tolerance} {
  set pending $iterms
  set moved 0
  set tries 0
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set flops [flops_below $iterm]
    if {![llength $flops]} {
      continue
    }
    set off [expr {[mean_arrival $flops] - $target}]
    if {$off > $tolerance} {
      incr moved [hang_clock_pins [list $iterm] [expr {[clock_arrival $iterm] - $off}] clock_balance_$tries]
      incr tries
    } elseif {$off < -$tolerance} {
      incr moved [expr {[delay_clock_pin $iterm [expr {-$off}] clock_delay_$tries] > 0}]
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

# partitions and the strips' edge rows
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set band_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set band_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set north_row_y inf
set south_row_y -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_top} {
    set north_row_y [expr {min($north_row_y, [$box yMin])}]
  } elseif {[$box yMax] <= $band_bottom} {
    set south_row_y [expr {max($south_row_y, [$box yMin])}]
  }
}

# partition clock pins off the tree
# The tree builder would put the partitions on its own tree for macros,
# balanced only coarsely against the flops, so their pins are taken off the
# net and fed once the strips' trees stand.
set partition_pins [sram_clock_pins]
dict for {inst pins} $partition_pins {
  foreach pin $pins {
    $pin disconnect
  }
}

# root buffer at the clock pin
set clock_bterm [$block findBTerm $clock_port]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - $row_height}]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $clock_port] \
  -location [list [expr {$root_x / double($units)}] [expr {$root_y / double($units)}]] \
  -buffer_name clock_root_buffer -net_name clock_root
set root_buffer [[lindex [[$clock_bterm getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm X] getNet]
$root_net setSigType CLOCK

# strip taps
# The south strip's tap hangs on a wire down the channel nearest the clock
# pin, which is the only way past the partitions.
set channel_x 0
set nearest inf
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set middle [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  if {abs($middle - $root_x) < $nearest} {
    set nearest [expr {abs($middle - $root_x)}]
    set channel_x $middle
  }
}
set north_tap [add_clock_buffer clock_north_tap $trunk_buffer $root_x [expr {$root_y - $row_height}] $root_net]
set south_feed [add_clock_buffer clock_south_feed $trunk_buffer $channel_x $north_row_y $root_net]
set south_tap [add_clock_buffer clock_south_tap $trunk_buffer $channel_x $south_row_y \
  [[$south_feed findITerm X] getNet]]
set taps [list $north_tap $south_feed]
set south_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in $taps} {
    continue
  }
  lassign [$iterm getAvgXY] - x y
  $iterm disconnect
  if {$y > $band_top} {
    $iterm connect [[$north_tap findITerm X] getNet]
  } else {
    lappend south_sinks [list $x $iterm]
  }
}

# south strip segments
# The south strip is a row of registers as long as the die and a few rows
# high. Under a single tap the tree builder put sinks up to 1.5 mm apart on
# one leaf buffer (0.28 pF, 0.36 ns of clock slew at the slow corner), so
# the strip is cut into segments one feed step long. A chain of buffers runs
# both ways from the channel's tap through the segments' centres, and each
# segment has a tap of its own, below which the builder makes its tree.
set step [expr {round($feed_step * $units)}]
set core_left [[$block getCoreArea] xMin]
set core_right [[$block getCoreArea] xMax]
set segments [dict create]
foreach entry $south_sinks {
  lassign $entry x iterm
  dict lappend segments [expr {($x - $core_left) / $step}] $iterm
}
set channel_segment [expr {($channel_x - $core_left) / $step}]
set segment_taps {}
foreach direction {1 -1} {
  set previous $south_tap
  set indices [lsort -integer [dict keys $segments]]
  if {$direction < 0} {
    set indices [lreverse $indices]
  }
  foreach index $indices {
    if {($direction > 0 && $index < $channel_segment) || ($direction < 0 && $index >= $channel_segment)} {
      continue
    }
    set centre [expr {min($core_right - $step / 8, $core_left + $index * $step + $step / 2)}]
    if {$index != $channel_segment} {
      set previous [add_clock_buffer clock_south_chain_$index $trunk_buffer $centre $south_row_y \
        [[$previous findITerm X] getNet]]
    }
    set tap [add_clock_buffer clock_south_segment_$index $trunk_buffer $centre $south_row_y \
      [[$previous findITerm X] getNet]]
    foreach iterm [dict get $segments $index] {
      $iterm connect [[$tap findITerm X] getNet]
    }
    lappend segment_taps $tap
  }
}
utl::info FLW 326 "[llength $south_sinks] south strip sinks on [llength $segment_taps] segment taps"

# trees
# With its nets named, the builder makes a tree below each of them alone, so
# the gates' outputs are named too. It splits the names at spaces, and a Tcl
# list would brace the escaped ones.
set tree_roots [list [[[$north_tap findITerm X] getNet] getName] $position_clock_port]
foreach tap $segment_taps {
  lappend tree_roots [[[$tap findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_roots] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
foreach net [tree_nets $root_net 1] {
  $net setSigType CLOCK
}

# long leaves
# The front end's gated clocks reach registers spread along the south strip,
# and the tree builder gave some of their leaf buffers a few sinks over more
# than a millimetre, or left a buffer hundreds of microns from its sinks, so
# that their clock pins missed the slew limit (run T3, 179 ps at the typical
# corner against 150). The sinks of each leaf are cut, along their longer
# extent, into runs no longer than the leaf span. The leaf's buffer moves to
# the first run's centre where it stands further off than the span, and each
# further run gets a buffer of the same size at its centre, on the same input.
set leaf_span [expr {round($clock_leaf_span * $units)}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks]} {
    lappend leaf_nets [list $driver $sinks]
  }
}
set moved_leaves 0
set added_leaves 0
foreach leaf $leaf_nets {
  lassign $leaf driver sinks
  set points [lmap iterm $sinks {lrange [$iterm getAvgXY] 1 2}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set runs {}
  set run {}
  set start {}
  foreach index $order {
    set position [lindex $points $index $axis]
    if {[llength $run] && $position - $start > $leaf_span} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} {
      set start $position
    }
    lappend run [lindex $sinks $index]
  }
  lappend runs $run
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set number 0
  foreach run $runs {
    set x 0
    set y 0
    foreach iterm $run {
      lassign [$iterm getAvgXY] - sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $run]}]
    set y [expr {$y / [llength $run]}]
    if {$number == 0} {
      lassign [$inst getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $leaf_span} {
        $inst setLocation $x $y
        incr moved_leaves
      }
    } else {
      set sibling [add_clock_buffer [$inst getName]_run_$number [[$inst getMaster] getName] $x $y $input]
      set output [[$sibling findITerm X] getNet]
      foreach iterm $run {
        $iterm disconnect
        $iterm connect $output
      }
      incr added_leaves
    }
    incr number
  }
}
utl::info FLW 327 "[llength $leaf_nets] leaf nets: $moved_leaves buffers moved to their sinks, $added_leaves buffers added for runs longer than [expr {$leaf_span / $units}] um"
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree
report_top_clock cts_tree

# partition feed
# A row of buffers runs from the root along the north strip's lowest rows to
# the outermost partition pins, one every feed step.
set pin_xs [lmap inst $partitions {lindex [[lindex [dict get $partition_pins $inst] 0] getAvgXY] 1}]
set feed_centre [add_clock_buffer partition_feed $trunk_buffer $root_x $north_row_y $root_net]
set step [expr {round($feed_step * $units)}]
foreach {direction limit} [list -1 [tcl::mathfunc::min {*}$pin_xs] 1 [tcl::mathfunc::max {*}$pin_xs]] {
  set previous $feed_centre
  set x $root_x
  set index 0
  while {$direction * ($limit - $x) > $step / 4} {
    set x [expr {$direction * ($limit - $x) > $step ? $x + $direction * $step : $limit}]
    set side [expr {$direction < 0 ? "west" : "east"}]
    set previous [add_clock_buffer partition_feed_${side}_$index $trunk_buffer $x $north_row_y \
      [[$previous findITerm X] getNet]]
    incr index
  }
}
detailed_placement
estimate_parasitics -placement

# register trunk delay
# Every partition pin must be reachable ahead of its target, the mean of its
# neighbours less the partition's own insertion delay. What the feed cannot
# give is added on the trunk of both strips.
set needed -inf
dict for {inst pins} $partition_pins {
  set pin [lindex $pins 0]
  lassign [$pin getAvgXY] - pin_x pin_y
  set target [expr {[mean_arrival [sram_neighbours $inst]] - $partition_advance}]
  set earliest inf
  foreach net [tree_nets $root_net] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match partition_feed* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    if {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units) <= $partition_hang_reach} {
      set earliest [expr {min($earliest, [clock_arrival $driver] + $hang_delay)}]
    }
  }
  set needed [expr {max($needed, $earliest - $target)}]
  utl::info FLW 322 [format "%s: target %.3f ns, earliest reach %.3f ns" [$inst getName] $target $earliest]
}
set trunk_delay [expr {max(0.0, $needed + $partition_delay_margin)}]
if {$trunk_delay > 0} {
  set trunk_head [add_clock_buffer clock_trunk_head $trunk_buffer $root_x [expr {$root_y - $row_height}] $root_net]
  foreach tap $taps {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect [[$trunk_head findITerm X] getNet]
  }
  delay_clock_pin [$trunk_head findITerm A] $trunk_delay clock_trunk_delay 40
}

# balance
# The south strip comes later by the channel's wire, so the earlier strip is
# delayed first, then every branch is brought to the mean of all flops.
set north_flops [flops_below [$north_tap findITerm A]]
set south_flops [flops_below [$south_feed findITerm A]]
set strip_offset [expr {[mean_arrival $south_flops] - [mean_arrival $north_flops]}]
if {abs($strip_offset) > $tree_balance_tolerance} {
  set early_tap [expr {$strip_offset > 0 ? $north_tap : $south_feed}]
  delay_clock_pin [$early_tap findITerm A] [expr {abs($strip_offset)}] clock_strip_delay
}
set clock_pins [clock_flops $clock_port]
set moved [balance_branches [list [$north_tap findITerm A] [$south_feed findITerm A]] \
  [mean_arrival $clock_pins] $tree_balance_tolerance]
utl::info FLW 323 "$moved branches moved or delayed"
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree_balanced

# partition pins ahead of their neighbours
set index 0
dict for {inst pins} $partition_pins {
  set target [expr {[mean_arrival [sram_neighbours $inst]] - $partition_advance}]
  hang_clock_pins $pins $target partition_clock_$index $partition_hang_reach $partition_hang_chain
  incr index
}

# early launch into the partitions
# The core reset synchronizer and the stripe segment's registers stand in the
# north strip and drive all four partitions across the die. Their clock pins
# hang on the trunk early_launch_advance ahead of the mean of the top's flops,
# which gives that much more of the cycle to the wires and the partitions.
set index 0
foreach pattern $early_launch_registers {
  set pins {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend pins [$inst findITerm CLK]
    }
  }
  if {![llength $pins]} {
    utl::error FLW 340 "no register matches $pattern for an early launch"
  }
  set target [expr {[mean_arrival $clock_pins] - $early_launch_advance}]
  hang_clock_pins $pins $target early_launch_$index $hang_reach $partition_hang_chain
  set reached [mean_arrival $pins]
  utl::info FLW 341 [format "%d clock pins of %s at %.3f ns, target %.3f ns" [llength $pins] $pattern $reached $target]
  if {abs($reached - $target) > 2 * $hang_tolerance} {
    utl::error FLW 345 [format "%s clocked at %.3f ns, not within %.3f ns of %.3f ns" \
      $pattern $reached [expr {2 * $hang_tolerance}] $target]
  }
  incr index
}

# late capture
# Buffers in series ahead of each gate's clock pin bring its registers
# late_capture_delay after the mean of the top's flops.
set index 0
foreach pattern $late_capture_gates {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    utl::error FLW 350 "[llength $gates] clock gates match $pattern for a late capture"
  }
  set pin [[lindex $gates 0] findITerm CLK]
  set flops [flops_below $pin]
  set target [expr {[mean_arrival $clock_pins] + $late_capture_delay}]
  delay_clock_pin $pin [expr {$target - [mean_arrival $flops]}] late_capture_$index
  set reached [mean_arrival $flops]
  utl::info FLW 351 [format "%d registers below %s at %.3f ns, target %.3f ns" [llength $flops] \
    [[lindex $gates 0] getName] $reached $target]
  if {abs($reached - $target) > 2 * $hang_tolerance} {
    utl::error FLW 352 [format "registers below %s clocked at %.3f ns, not within %.3f ns of %.3f ns" \
      [[lindex $gates 0] getName] $reached [expr {2 * $hang_tolerance}] $target]
  }
  incr index
}

# late capture on the clock itself
# Registers without a gate of their own leave their leaves and hang on the
# trunk late_capture_delay after the mean of the top's flops, in groups of
# at most the clock fanout limit, taken in order along x.
set index 0
foreach pattern $late_capture_registers {
  set located {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend located [list [lindex [$inst getLocation] 0] [$inst findITerm CLK]]
    }
  }
  if {![llength $located]} {
    utl::error FLW 353 "no register matches $pattern for a late capture"
  }
  set pins [lmap entry [lsort -integer -index 0 $located] {lindex $entry 1}]
  set groups [expr {([llength $pins] + $clock_max_fanout - 1) / $clock_max_fanout}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  set target [expr {[mean_arrival $clock_pins] + $late_capture_delay}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    hang_clock_pins $members $target late_register_${index}_$group $hang_reach $partition_hang_chain
  }
  set reached [mean_arrival $pins]
  utl::info FLW 354 [format "%d registers of %s in %d groups at %.3f ns, target %.3f ns" \
    [llength $pins] $pattern $groups $reached $target]
  if {abs($reached - $target) > 2 * $hang_tolerance} {
    utl::error FLW 355 [format "%s clocked at %.3f ns, not within %.3f ns of %.3f ns" \
      $pattern $reached [expr {2 * $hang_tolerance}] $target]
  }
  incr index
}

# The feed's buffers beyond the last pin that hangs on it, and the trunk
# buffers that balancing left without loads, go.
utl::info FLW 325 "[remove_idle_clock_buffers] idle clock buffers removed"
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_tree_violations.rpt
global_connect
estimate_parasitics -placement
report_clock_tree cts_partitions
report_top_clock cts_partitions

# timing with the trees
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the trees are built.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
check_constraints cts
report_stage_timing cts_pre_repair

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_scan $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# antenna diodes at the partitions
# Each input pin gets a diode in the row nearest it, and so does each gate
# that a partition output drives. Side-edge pins carry their own diode
# inside the partition. The abstract's antenna areas let the
# router's check see these nets, but a diode that it adds after detailed
# routing costs another route at the top.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set spots {}
foreach inst $partitions {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in [block_diode_pins [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set y [expr {$y - [$box yMin] < [$box yMax] - $y ? $south_row_y : $north_row_y}]
      lappend spots [list $net $x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          lappend spots [list $net $x $y]
        }
      }
    }
  }
}
set index 0
foreach spot $spots {
  lassign $spot net x y
  set diode [odb::dbInst_create $block $diode_master partition_diode_$index]
  $diode setLocation [expr {round($x)}] [expr {round($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr index
}
utl::info FLW 324 "$index antenna diodes at the partitions' pins and the gates they drive"
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_violations.rpt
global_connect
check_supply_pins
estimate_parasitics -placement

# reports
report_stage_timing cts
report_scan_hold cts
report_clock_tree cts
report_top_clock cts
report_hold_buffers cts
report_top_cells cts
report_design_area
save_stage cts
