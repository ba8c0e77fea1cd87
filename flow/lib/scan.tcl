# Scan stitching: chains by clock and placement, then timing in both modes
source flow/lib/common.tcl

# Stitching and its checks run on four threads. Nothing here depends on the count.
set_thread_count 4

set chain_length_max 600
set scan_flop_pattern {^sg13g2_sdf}

# Spare flops have their inputs tied and no clock, so they join no chain and
# the shift timing leaves them out.
proc chain_flop {inst} {
  expr {[regexp $::scan_flop_pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}
set scan_out_buffer sg13g2_buf_2

# Synchronizer stages never start or end a chain. A stage at the end would
# take its scan input from another clock's flop, or drive scan_out alone,
# which signoff's crossings check reads as an unsynchronized crossing.
set synchronizer_patterns {
  *u_toggle_sync.first_stage*
  *u_toggle_sync.data_out*
  *reset_sync.stages*
}
set end_clearance 2

# The ports of each clock's chains, in chain order.
set chain_ports(bpc_quad) {
  clk {0 1 2 3 4}
}
set chain_ports(bpc_top) {
  clk     {20 21 22 23 24}
  pos_clk {25}
}

proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Length of a path through instances, in database units.
proc path_length {insts} {
  set total 0
  set previous {}
  foreach inst $insts {
    set here [inst_center $inst]
    if {[llength $previous]} {
      set total [expr {$total + [distance $previous $here]}]
    }
    set previous $here
  }
  return $total
}

# timing of the stitched design in shift mode, in a session of its own
if {[info exists ::env(SCAN_CHECK)] && $::env(SCAN_CHECK) eq "shift"} {
  read_db $build_dir/scan.odb
  read_timing_views
  read_constraints $sdc_shift
  set_parasitics
  estimate_parasitics -placement
  check_constraints scan_shift
  report_stage_timing scan_shift

  # Every scan input must end a timed path, or the chain is not timed.
  set block [ord::get_db_block]
  set untimed {}
  set worst_setup 1e9
  set worst_hold 1e9
  set links 0
  foreach inst [$block getInsts] {
    if {![chain_flop $inst]} {
      continue
    }
    set pin [get_pins [$inst getName]/SCD]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e20 || ![string is double -strict $hold] || abs($hold) > 1e20} {
      lappend untimed [$inst getName]
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    incr links
  }
  set handle [open $report_dir/scan_shift_links.rpt w]
  puts $handle [format "%d scan inputs timed, %d untimed" $links [llength $untimed]]
  puts $handle [format "worst setup slack %.3f ns, worst hold slack %.3f ns (ideal clocks)" $worst_setup $worst_hold]
  foreach name [lrange $untimed 0 49] {
    puts $handle "untimed $name/SCD"
  }
  close $handle
  puts [exec cat $report_dir/scan_shift_links.rpt]
  if {[llength $untimed]} {
    utl::error FLW 153 "[llength $untimed] scan inputs are not timed in shift mode"
  }
  exit
}

read_db $build_dir/place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# clock of every scan flop
# A flop's clock is traced back through buffers, inverters and clock gates to
# the port that drives the tree, so a gated clock belongs to its master.
set root_of {}
proc clock_root {net} {
  global root_of
  set seen {}
  while {1} {
    if {[dict exists $root_of $net]} {
      set root [dict get $root_of $net]
      break
    }
    if {$net eq "NULL" || $net in $seen} {
      set root "none"
      break
    }
    lappend seen $net
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root "undriven [$net getName]"
      break
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  foreach net $seen {
    dict set root_of $net $root
  }
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {[chain_flop $inst]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock insts} $flops {
  utl::info FLW 150 "[llength $insts] scan flops on $clock"
}
set flop_count [llength [concat {*}[dict values $flops]]]
set unplanned [lsearch -all -inline -not -exact [dict keys $flops] clk]
foreach clock $unplanned {
  if {![dict exists $chain_ports($level) $clock]} {
    utl::error FLW 151 "[llength [dict get $flops $clock]] scan flops clocked from '$clock', which has no chain"
  }
}

# serpentine order
# Stripes of rows are walked bottom to top, west to east in even stripes and
# east to west in odd ones. The stripe height that gives the shortest walk is
# taken, because one row per stripe would cross the whole core for every few
# flops. Each clock's walk is then cut into balanced chains.
proc serpentine {insts rows} {
  global core row_height
  set keyed {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set stripe [expr {([[$inst getBBox] yMin] - [$core yMin]) / ($rows * $row_height)}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc shortest_serpentine {insts} {
  set best {}
  foreach rows {1 2 3 4 6 8 12 16 24} {
    set walk [serpentine $insts $rows]
    set length [path_length $walk]
    if {![llength $best] || $length < [lindex $best 0]} {
      set best [list $length $rows $walk]
    }
  }
  utl::info FLW 156 "serpentine of [llength $insts] flops in stripes of [lindex $best 1] rows"
  return [lindex $best 2]
}

# Whether no synchronizer stage lies within the clearance of either end.
proc clear_ends {chain} {
  global end_clearance
  foreach inst [concat [lrange $chain 0 [expr {$end_clearance - 1}]] [lrange $chain end-[expr {$end_clearance - 1}] end]] {
    if {[is_synchronizer $inst]} {
      return 0
    }
  }
  return 1
}

# Synchronizer stages near either end move to the interior position where
# they add the least wire.
proc clear_chain_ends {chain} {
  global end_clearance
  # Taking a stage off the end can bring the next one into it, so stages go
  # until both ends are clear.
  set moved {}
  set kept $chain
  while {![clear_ends $kept]} {
    set count [llength $kept]
    foreach index [concat [lsearch -all [lrepeat $end_clearance x] x] \
        [lmap offset [lsearch -all [lrepeat $end_clearance x] x] {expr {$count - 1 - $offset}}]] {
      if {[is_synchronizer [lindex $kept $index]]} {
        lappend moved [lindex $kept $index]
        set kept [lreplace $kept $index $index]
        break
      }
    }
  }
  foreach inst $moved {
    set here [inst_center $inst]
    set best -1
    set best_cost 0
    for {set position $end_clearance} {$position <= [llength $kept] - $end_clearance} {incr position} {
      if {![clear_ends [linsert $kept $position $inst]]} {
        continue
      }
      set before [inst_center [lindex $kept [expr {$position - 1}]]]
      set after [inst_center [lindex $kept $position]]
      set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
      if {$best < 0 || $cost < $best_cost} {
        set best $position
        set best_cost $cost
      }
    }
    if {$best < 0} {
      utl::error FLW 152 "chain of [llength $chain] flops too short to keep [$inst getName] off its ends"
    }
    set kept [linsert $kept $best $inst]
  }
  return $kept
}

set chains {}
dict for {clock ports} $chain_ports($level) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 151 "no scan flops on $clock, which has [llength $ports] chains"
  }
  set walk [shortest_serpentine [dict get $flops $clock]]
  set total [llength $walk]
  set count [llength $ports]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count)}]
    set chain [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length

    # The chain runs in the direction that keeps its two port wires shorter.
    set port [lindex $ports $index]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set forward [expr {[distance [bterm_center $scan_in] [inst_center [lindex $chain 0]]] +
                       [distance [inst_center [lindex $chain end]] [bterm_center $scan_out]]}]
    set backward [expr {[distance [bterm_center $scan_in] [inst_center [lindex $chain end]]] +
                        [distance [inst_center [lindex $chain 0]] [bterm_center $scan_out]]}]
    if {$backward < $forward} {
      set chain [lreverse $chain]
    }
    lappend chains [list $port $clock [clear_chain_ends $chain]]
  }
}

# stitching
# Each scan input leaves its own Q for the Q of the flop before it. The tie
# cell on scan_out goes, and a buffer beside the last flop drives the port,
# so that the port's wire does not load a functional net. A buffer beside
# the scan_in pin feeds the first flop, because placement buffered the ports
# before the chains existed, and a scan input without a hold buffer would
# otherwise reach its flop bare.
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
foreach entry $chains {
  lassign $entry port clock chain
  set scan_in_bterm [$block findBTerm "scan_in\[$port\]"]
  set scan_in_net [$scan_in_bterm getNet]
  set scan_out_net [[$block findBTerm "scan_out\[$port\]"] getNet]

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
  lassign [bterm_center $scan_in_bterm] x y
  $input_buffer setLocation $x $y
  $input_buffer setPlacementStatus PLACED
  set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
  [$input_buffer findITerm A] connect $scan_in_net
  [$input_buffer findITerm X] connect $previous
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  foreach iterm [$scan_out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      utl::error FLW 154 "scan_out\[$port\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $scan_out_net
}
adopt_into_fences

# legalization and supplies
global_connect
check_supply_pins
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
check_placement -verbose -report_file_name $report_dir/scan_violations.rpt

# chain report
# Lengths, clocks and ends are checked again on the netlist as stitched, by
# walking each chain back from its port.
set handle [open $report_dir/scan_chains.rpt w]
puts $handle [format "%-6s %-8s %6s %10s  %-44s %s" chain clock length "wire um" "first flop" "last flop"]
set problems {}
set lengths {}
foreach entry $chains {
  lassign $entry port clock -
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set walked {}
  set scan_in_net [[[$block findInst "scan_in_buffer_$port"] findITerm X] getNet]
  set driver [[$net getFirstOutput] getInst]
  set net [[$driver findITerm A] getNet]
  while {$net ne $scan_in_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [llength $walked] > $flop_count} {
      lappend problems "chain $port is broken at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    lappend walked $inst
    set net [[$inst findITerm SCD] getNet]
  }
  set walked [lreverse $walked]
  set length [llength $walked]
  dict lappend lengths $clock $length
  if {$length > $chain_length_max} {
    lappend problems "chain $port holds $length flops, more than $chain_length_max"
  }
  foreach inst $walked {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ne $clock} {
      lappend problems "chain $port ($clock) holds [$inst getName] on $root"
    }
  }
  foreach inst [concat [lrange $walked 0 [expr {$end_clearance - 1}]] [lrange $walked end-[expr {$end_clearance - 1}] end]] {
    if {[is_synchronizer $inst]} {
      lappend problems "chain $port ends on the synchronizer stage [$inst getName]"
    }
  }
  puts $handle [format "%-6s %-8s %6d %10.1f  %-44s %s" "$port" $clock $length \
    [expr {[path_length $walked] / double($units)}] [[lindex $walked 0] getName] [[lindex $walked end] getName]]
}
dict for {clock list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  if {$spread > 1} {
    lappend problems "the chains on $clock differ by $spread flops"
  }
}
set stitched [tcl::mathop::+ {*}[concat {*}[dict values $lengths]]]
if {$stitched != $flop_count} {
  lappend problems "$stitched of $flop_count scan flops are on a chain"
}
puts $handle "\n$stitched scan flops on [llength $chains] chains"
foreach problem $problems {
  puts $handle "FAIL $problem"
}
close $handle
puts [exec cat $report_dir/scan_chains.rpt]
if {[llength $problems]} {
  utl::error FLW 155 "[llength $problems] scan chain rule(s) broken (see $report_dir/scan_chains.rpt)"
}

# timing in functional use
read_timing_views
read_constraints $sdc_func
set_parasitics
estimate_parasitics -placement
check_constraints scan
report_stage_timing scan
save_stage scan
