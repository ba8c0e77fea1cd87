# Global route: routes, repair on their parasitics, and the check before detailed routing
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl

read_db $build_dir/cts.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# routes
pin_access
global_route -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so they are read once the
# parasitics are loaded.
set ::clock_tree_built 1
read_constraints $sdc_func
report_stage_timing groute_pre_repair


# repair on the routes' parasitics
# Each repair moves cells, so the moved nets are routed again around the
# legalization, and the second round repairs what the first round's hold
# buffers and legalization cost.
# Detailed routing lengthens some nets, and the SRAMs' outputs drive up to
# their 64 fF limit, so capacitance is repaired with a margin.
set route_cap_margin 20
repair_design -cap_margin $route_cap_margin
global_route -start_incremental
adopt_into_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion
set congestion $report_dir/groute_congestion.rpt
for {set round 0} {$round < $route_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $route_setup_margin
  repair_hold_with_scan $route_hold_margin
  file delete $congestion
  global_route -start_incremental
  adopt_into_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
}

# hold left by repair
# Repair can leave a few endpoints (RSZ-0064). At the top these were port
# registers that take a partition's output straight from its pin, which the
# repair never buffered. Each such endpoint with a setup slack of a
# nanosecond or more gets a delay cell beside its pin.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set mended 0
unset_case_analysis [get_ports $scan_control_ports]
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < 1.0} {
      continue
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    break
  }
  global_route -start_incremental
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $hold_buffer_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
    incr mended
  }
  adopt_into_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports $scan_control_ports]
utl::info FLW 172 "$mended hold endpoints given a delay cell"

# overflow left by the incremental routes
# Incremental routing after the repairs only reroutes the moved nets, and in
# run C5 it pushed one configuration net over the coefficient table, where
# no vertical track is free (6 gcells). A full route of every net is run
# again where the incremental ones left overflow.
proc congestion_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set overflow 0
  set handle [open $file]
  foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr overflow $count
  }
  close $handle
  return $overflow
}
if {[congestion_overflow $congestion]} {
  utl::info FLW 173 "[congestion_overflow $congestion] gcells of overflow after the repairs, every net routed again"
  global_route -congestion_report_file $congestion -allow_congestion
  estimate_parasitics -global_routing
}

# antennas
# The diodes are placed now, so that detailed routing sees them. Their
# routes may overflow, which the check below reports.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin -allow_congestion
check_placement -verbose -report_file_name $report_dir/groute_violations.rpt
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
global_connect
check_supply_pins
estimate_parasitics -global_routing

# hold cells at input pins on failing setup paths
# Hold repair here put a 1.1 ns delay cell right at phase_in[47], for a short
# path to the late coefficient table, and every long path from that pin
# through the phase plus offset sum paid for it (run C5, -0.549 ns). Such a
# cell goes again, the pin's net and its port buffer's net are kept from
# repair, and hold is repaired once more, nearer the short path's end.
set block [ord::get_db_block]
set pin_hold_cells {}
set pin_hold_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $hold_buffer_cell} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/X] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < 0} {
      lappend pin_hold_cells [$inst getName]
      lappend pin_hold_nets [$bterm getName]
    }
  }
}
if {[llength $pin_hold_cells]} {
  utl::info FLW 175 "hold cells at input pins on failing setup paths: $pin_hold_cells"
  global_route -start_incremental
  remove_buffers {*}$pin_hold_cells
  foreach name $pin_hold_nets {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        [$output getNet] setDoNotTouch 1
      }
    }
  }
  estimate_parasitics -global_routing
  repair_hold_with_scan $route_hold_margin
  repair_timing -setup -setup_margin $route_setup_margin
  adopt_into_fences
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion -allow_congestion
  estimate_parasitics -global_routing
}

# reports
report_stage_timing groute
report_scan_hold groute
report_clock_tree groute
report_clock_checks groute
report_hold_buffers groute
set overflow [congestion_overflow $congestion]
set handle [open $report_dir/groute_overflow.rpt w]
puts $handle "global-route overflow $overflow"
close $handle
puts "global-route overflow $overflow"
report_design_area

# check before detailed routing
# Detailed routing starts only from routes without overflow and from timing
# that is met or nearly met, since repair after it is slow. Hold counts the
# shift links too.
set problems {}
if {$overflow} {
  lappend problems "overflow $overflow"
}
unset_case_analysis [get_ports $scan_control_ports]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  if {$setup < $route_start_setup} {
    lappend problems [format "setup %.3f ns at %s" $setup $corner]
  }
  if {$hold < $route_start_hold} {
    lappend problems [format "hold %.3f ns at %s" $hold $corner]
  }
}
if {[llength $problems]} {
  save_stage groute_rejected
  utl::error FLW 170 "not ready for detailed routing: [join $problems {, }]"
}
save_stage groute
