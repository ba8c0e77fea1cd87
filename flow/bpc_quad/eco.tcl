# bpc_quad ECO round on the routed partition
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl
source flow/lib/reroute.tcl

set round $::env(ECO_ROUND)
# Rounds 2 and 3 start from the previous round's extraction, because the
# first round's new nets are timed on estimates that read optimistic.
set source [dict get {1 route 2 eco_round1 3 eco_round2} $round]
set stage [dict get {1 eco_round1 2 eco_round2 3 eco} $round]
read_db $build_dir/$source.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The extraction is written in a separate session (a make rule), because
# extracting here rewrites the routed wires into jogs that the router rejects
# when it routes the changed nets (DRT-1010).
read_extracted_parasitics $build_dir/${stage}_before
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing ${stage}_before
report_clock_tree ${stage}_before
report_clock_checks ${stage}_before

# snapshot
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# SRAM clocks
# The tree was balanced on estimated wires, and the extracted arrivals move
# each SRAM off its planned offset, so each is hung again.
if {$round == 1} {
  set index 0
  dict for {inst pins} [sram_clock_pins] {
    set target [expr {[mean_arrival [sram_neighbours $inst]] - [sram_advance $inst]}]
    hang_clock_pins $pins $target sram_clock_eco_$index $sram_hang_reach $sram_hang_chain
    incr index
  }
  utl::info FLW 165 "[remove_idle_clock_buffers] idle tree buffers removed"
}

# clock skew and slew
# The second round mends again on the first round's extraction, because the
# estimate of a new clock wire misses the router's detours and the antenna
# diodes on it (C8: a crossing buffer's clock net read 0.149 ns estimated and
# 0.210 ns routed, with twelve diodes).
if {$round <= 2} {
  # The buffers' names must not repeat the first round's.
  set prefix [expr {$round == 1 ? "eco" : "eco_round$round"}]
  utl::info FLW 167 "[mend_clock_outliers $prefix] clock edits for skew and slew"
  utl::info FLW 168 "[remove_idle_clock_buffers] clock buffers left idle removed"
  report_clock_checks ${stage}_mended
}

# repair
# New and changed nets are estimated, and the extraction is read again over
# the estimate for the rest, so that repair sees a wire on every net.
# A slew margin of 20% holds the SRAM inputs' slow-corner limit of 0.595 ns
# to 0.476 ns, their limit at the typical corner, where C4 had three pins
# over. Setup keeps a margin for what the estimates miss on the nets routed
# again. The hold margin covers the 25 ps that flat timing read worse inside
# the partition than its own run (T4 and C4), and 55 ps for routing.
set eco_setup_margin [dict get {1 0.15 2 0.05 3 0.15} $round]
set eco_hold_margin 0.08
estimate_parasitics -placement
read_extracted_parasitics $build_dir/${stage}_before
unset_case_analysis [get_ports $scan_control_ports]
repair_design -cap_margin 20 -slew_margin 20
set_case_analysis 0 [get_ports $scan_control_ports]
if {$round == 1} {
  repair_timing -setup -setup_margin $eco_setup_margin
} elseif {$round == 2} {
  # Removing a buffer from a net that the first round routed again stopped
  # the incremental router with GRT-0703 (C7), so this round keeps them.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
} else {
  # The third round sizes gates alone and adds no net whose wire the estimate
  # could miss. Its margin covers the nets that the resized cells' pins make
  # the router lay again. The resizer still estimates every net that it
  # touches from placement, which reads kinder than the routed wire: in C12 a
  # pin swap on the worst path read as +0.08 ns and routed as nothing. So
  # pins are not swapped, and each pass is judged again on the extraction,
  # which a resized cell leaves valid, until the margin is met or a pass
  # gains nothing.
  set slack [worst_slack -max]
  for {set pass 1} {$pass <= 4 && $slack < $eco_setup_margin} {incr pass} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    read_extracted_parasitics $build_dir/${stage}_before
    set previous $slack
    set slack [worst_slack -max]
    utl::info FLW 346 [format "sizing pass %d: worst setup slack %.3f ns on the extraction" $pass $slack]
    if {$slack < $previous + 0.002} {
      break
    }
  }
}
repair_hold_with_scan $eco_hold_margin
utl::info FLW 169 "[pull_new_cells_off_walls $snapshot] new cells moved to their driver's side of a wall"

place_changed_cells $snapshot $report_dir/${stage}_violations.rpt
report_hold_buffers $stage
report_stage_timing ${stage}_placed

route_changed_nets $stage $snapshot
report_design_area
save_stage $stage

# timing on the new extraction
load_extracted_parasitics $build_dir/${stage}_after
read_constraints $sdc_func

# capacitance after the last reroute
# The reroute can take an SRAM output past its 64 fF limit, which repair
# before it cannot see (C16: the delay table's A_DOUT[20] at 67.9 fF on
# the extraction). repair_design judges its own estimate and left that net
# alone, so each driver over its limit on the extraction gets a buf_4
# beside it that takes all its loads, and the changed nets are routed again.
# Sign-off's extraction read a row buffer's B_DOUT[18] at 64.04 fF where
# this one read it under 64, so an SRAM output counts from 95% of its limit.
proc capacitance_violators {sram_limit} {
  set violators {}
  foreach {limit blocks_only} [list $sram_limit 1 10.0 0] {
    set_max_capacitance $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
      set pin [get_pins -quiet $name]
      if {$blocks_only && [llength [get_ports -quiet $name]]} {
        continue
      } elseif {[llength $pin] != 1} {
        utl::error FLW 193 "no pin $name for the capacitance buffer"
      }
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      if {$name ni $violators && (!$blocks_only || [$master isBlock])} {
        lappend violators $name
      }
    }
  }
  return $violators
}
set sram_cap_limit [expr {0.95 * 0.064}]
set violators [capacitance_violators $sram_cap_limit]
if {$round == 3 && [llength $violators]} {
  utl::info FLW 190 "[llength $violators] capacitance violations after the reroute, SRAM outputs from 95% of their limit"
  remove_fillers
  set snapshot [layout_snapshot]
  global_route -start_incremental
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $violators {
    set driver [get_pins $name]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name capacitance_buffer_$index -net_name capacitance_net_$index
    utl::info FLW 192 "$name: [llength $loads] loads moved to capacitance_buffer_$index"
    incr index
  }
  utl::info FLW 169 "[pull_new_cells_off_walls $snapshot] new cells moved to their driver's side of a wall"
  place_changed_cells $snapshot $report_dir/${stage}_capacitance_violations.rpt
  route_changed_nets ${stage}_capacitance $snapshot
  save_stage $stage
  load_extracted_parasitics $build_dir/${stage}_after
  read_constraints $sdc_func
  if {[llength [capacitance_violators $sram_cap_limit]]} {
    utl::error FLW 191 "capacitance violations after the second reroute"
  }
}
report_stage_timing $stage
report_scan_hold $stage
report_clock_tree $stage
report_clock_checks $stage
