# ECO round on the routed top
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl
source flow/lib/reroute.tcl
source flow/bpc_top/reports.tcl

read_db $build_dir/route.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

read_extracted_parasitics $build_dir/eco_before
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing eco_before
# The partition's clock mending is not used here, because it takes one mean
# over every register and the top has a second clock.
report_clock_checks eco_before

# snapshot
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# clock-pin slew
# Each clock buffer that drives a register clock pin over the limit at the
# slow corner goes one size up.
set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set drivers [dict create]
foreach iterm [concat {*}[dict values [register_clock_pins]]] {
  set slew [get_property [timing_pin $iterm] slew_max]
  if {$slew ne "" && $slew ne "INF" && $slew > $clock_slew_limit} {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [dict exists $larger [[[$driver getInst] getMaster] getName]]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
  utl::info FLW 185 "$name: $master to [dict get $larger $master] for the clock slew"
}

# clock fanout
# The tree builder left a gate's first buffer with 16 loads against the
# library's limit of 8. The loads beyond the limit go to a second buffer of
# the same size on the same input, placed at their centre.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
      ![regexp {^(clkbuf|clock_)} [[$driver getInst] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $clock_max_fanout} {
    continue
  }
  set moved [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $loads]
  set moved [lrange $moved $clock_max_fanout end]
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [$iterm getAvgXY] - load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set inst [$driver getInst]
  set sibling [odb::dbInst_create $block [$inst getMaster] clock_fanout_$split]
  $sibling setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $sibling setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_fanout_${split}_net]
  $output setSigType CLOCK
  [$sibling findITerm A] connect [[$inst findITerm A] getNet]
  [$sibling findITerm X] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  utl::info FLW 186 "[$net getName]: [llength $moved] of [llength $loads] loads moved to clock_fanout_$split"
  incr split
}

# resets in the shift mode
# With scan_mode set, the tester drives pos_rst_n against pos_clk, and it
# reaches the core clock's synchronizer resets and the sample gate's first
# register, which are clocked about 2.3 ns later. The functional mode cuts
# these paths. Sign-off read -1.70 ns at the slow corner with no delay (run
# T2), and -0.076 ns at the fast corner with three delay cells, which give
# about 0.3 ns each there against 0.7 ns at the slow corner (run T3). So
# each such pin gets five. The core reset's own synchronizer, right beside
# the rst_n pin, read -0.025 ns of removal at the slow corner in T3, and
# each of its stages gets one.
# The gate's register takes the reset in the shift mode through the
# synchronizer's scan multiplexer, which synthesis merges into the gate
# that drives the register's D. The five go on each input of that gate that
# the synchronizer's last flop does not reach, the scan side. On the D pin
# they would also delay the functional assertion, which must turn the gate
# on before the toggle's clear is seen (flat timing's race check).
set gate_d [get_pins {u_sample_sync.gate_released\[0\]$_DFF_PN0_/D}]
set sync_clock [get_pins {u_sample_sync.u_position_reset_sync.stages\[1\]$_DFF_PN0_/CLK}]
if {[llength $gate_d] != 1 || [llength $sync_clock] != 1} {
  utl::error FLW 188 "no sample gate register or position reset synchronizer"
}
set gate_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate_d] -filter "direction == output"]]
set sync_clock_name [get_full_name $sync_clock]
set scan_inputs {}
foreach pin [get_pins -of_objects $gate_driver -filter "direction == input"] {
  set sources [lmap source [get_fanin -to $pin -startpoints_only -flat] {get_full_name $source}]
  if {$sync_clock_name ni $sources} {
    lappend scan_inputs [get_full_name $pin]
  }
}
if {![llength $scan_inputs] || [llength $scan_inputs] == [llength [get_pins -of_objects $gate_driver -filter "direction == input"]]} {
  utl::error FLW 188 "[get_full_name $gate_driver] has [llength $scan_inputs] inputs off the synchronizer's leg"
}
utl::info FLW 189 "sample gate register's scan-side inputs: $scan_inputs"
set index 0
set reset_delays [list \
  {u_sample_sync.u_position_reset_sync.stages\[0\]$_DFF_PN0_/RESET_B} 5 \
  {u_sample_sync.u_position_reset_sync.stages\[1\]$_DFF_PN0_/RESET_B} 5]
foreach pin $scan_inputs {
  lappend reset_delays $pin 5
}
lappend reset_delays {u_reset_sync.stages\[0\]$_DFF_PN0_/RESET_B} 1 {u_reset_sync.stages\[1\]$_DFF_PN0_/RESET_B} 1
foreach {name count} $reset_delays {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    utl::error FLW 187 "no pin $name for the reset's delay"
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell $hold_buffer_cell -load_pins [list $pin] \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name reset_delay_${index}_$cell -net_name reset_delay_net_${index}_$cell
  }
  incr index
}
retime_clock

# repair
# T3 and T4, which routed the whole top again, lost up to 0.44 ns from
# repair to sign-off on the increment. Only the repaired nets are routed
# again now, so the setup margin covers what the estimates miss on them.
set eco_setup_margin 0.3

# Repair sees the extraction on the nets it leaves alone and estimates on
# the nets it makes or changes. With the extraction alone, its new nets had
# no wire at all (EST-0027): T3's first version put buf_1 on nets that
# routed at 320 fF, and its third met the increment before the reroute that
# then took 0.66 ns from it. So every net is estimated and the extraction
# read again over the estimate, after the edits above, which stop with
# EST-0104 in that state.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco_before.$corner.spef
}
set_dont_use [concat $repair_dont_use sg13g2_buf_1 sg13g2_buf_2]

# repair_design leaves a net alone while the SDC holds it constant, so the
# scan controls are freed for it, as at placement. Held at 0, the scan
# enable's nets came out of the reroute with 9 pins at 2.586 ns against
# 2.507 ns (run T4a).
unset_case_analysis [get_ports $scan_control_ports]
repair_design -cap_margin 30 -slew_margin 30
set_case_analysis 0 [get_ports $scan_control_ports]
repair_timing -setup -setup_margin $eco_setup_margin

# Hold gets 0.08 ns here, as in the partition's rounds, because routing the
# repaired nets again costs a few ps: in T11 the scan link into
# rate[18] read 0.050 ns before the reroute and 0.045 ns after it.
set eco_hold_margin 0.08
repair_hold_with_scan $eco_hold_margin
place_changed_cells $snapshot $report_dir/eco_violations.rpt
report_hold_buffers eco
report_stage_timing eco_placed

route_changed_nets eco $snapshot
report_design_area

# The database is written before extraction, which drops the router's patches.
save_stage eco

load_extracted_parasitics $build_dir/eco_after
read_constraints $sdc_func

# capacitance after the reroute
# A net that the reroute takes a long way round can pass its driver's limit,
# which repair before the reroute cannot see (T13: the settings clock gate's
# enable, 1.57 mm across the south strip, went from 0.178 pF on the routed
# extraction to 0.305 pF at the slow corner). Repair then runs once more on
# this extraction, and the nets it changes are routed and extracted again.
if {[sta::max_capacitance_violation_count] > 0} {
  utl::info FLW 190 "[sta::max_capacitance_violation_count] capacitance violations after the reroute"
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  estimate_parasitics -placement
  read_extracted_parasitics $build_dir/eco_after
  unset_case_analysis [get_ports $scan_control_ports]
  repair_design -cap_margin 10 -slew_margin 10
  set_case_analysis 0 [get_ports $scan_control_ports]
  place_changed_cells $snapshot $report_dir/eco_capacitance_violations.rpt
  route_changed_nets eco_capacitance $snapshot
  save_stage eco
  load_extracted_parasitics $build_dir/eco_after
  read_constraints $sdc_func
  if {[sta::max_capacitance_violation_count] > 0} {
    utl::error FLW 191 "[sta::max_capacitance_violation_count] capacitance violations after the second reroute"
  }
}
# setup after the reroute
# The reroute can also take a repaired net longer than the estimate that the
# repair saw. In T15 the advance's last XNOR drove 43 fF at 0.57 ns of slew
# after it, and the path went from +0.136 ns placed to -0.103 ns at 8.0 ns.
# A second full repair on the extraction read +0.131 ns and routed at -0.000
# ns, and a third +0.112 ns and -0.027 ns, because it swapped pins whose new
# wires it estimated from placement. So this round sizes gates alone, as the
# partition's last round does, and judges each pass on the extraction, which
# a resized cell leaves valid, until the margin is met or a pass gains
# nothing. Only the resized cells' nets and the hold buffers are routed again.
# The round runs whenever setup is below its margin, not only when it fails:
# with the advance clocked late, the reroute left the reset's recovery into
# the position reset synchronizer at +0.053 ns at 8.0 ns, behind a buf_1
# that drove 198 fF at 1.25 ns of slew (run T17).
set sizing_margin 0.15
set slow_scene [sta::find_scene $slow_corner]
set slack [expr {[sta::worst_slack_scene $slow_scene max] * 1e9}]
if {$slack < $sizing_margin} {
  utl::info FLW 195 [format "setup %.3f ns after the reroute, sizing on the extraction" $slack]
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  estimate_parasitics -placement
  read_extracted_parasitics $build_dir/eco_after
  for {set pass 1} {$pass <= 4 && $slack < $sizing_margin} {incr pass} {
    repair_timing -setup -setup_margin $sizing_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    read_extracted_parasitics $build_dir/eco_after
    set previous $slack
    set slack [expr {[sta::worst_slack_scene $slow_scene max] * 1e9}]
    utl::info FLW 196 [format "sizing pass %d: worst setup slack %.3f ns on the extraction" $pass $slack]
    if {$slack < $previous + 0.002} {
      break
    }
  }
  repair_hold_with_scan $eco_hold_margin
  place_changed_cells $snapshot $report_dir/eco_setup_violations.rpt
  route_changed_nets eco_setup $snapshot
  save_stage eco
  load_extracted_parasitics $build_dir/eco_after
  read_constraints $sdc_func
}
report_stage_timing eco
report_scan_hold eco
report_clock_tree eco
report_top_clock eco
report_clock_checks eco
