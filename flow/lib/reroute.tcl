# Routes a level again from a fresh global route after an ECO's edits:
# every signal and clock wire removed, global and detailed route, antenna
# rounds, fill and the check report STAGE_check.rpt.
#
# Incremental routing failed on the partition (DRT-1010 on the router's own
# off-grid jogs at the SRAMs' and the block's pins, then DRT-0206), so the
# whole level is routed again, which costs one full detailed route.
proc reroute_level {stage} {
  global report_dir antenna_diode antenna_route_rounds fill_cells
  set block [ord::get_db_block]
  set rewired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  utl::info FLW 191 "$rewired wires removed"
  pin_access
  global_route -congestion_report_file $report_dir/${stage}_congestion.rpt -allow_congestion

  set drc_report $report_dir/${stage}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args

  set round 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas.rpt] && $round < $antenna_route_rounds} {
    repair_antennas $antenna_diode -iterations 1
    check_placement -verbose -report_file_name $report_dir/${stage}_violations.rpt
    global_connect
    detailed_route {*}$route_args
    incr round
  }

  filler_placement $fill_cells
  check_placement -verbose -report_file_name $report_dir/${stage}_violations.rpt
  global_connect
  check_supply_pins

  set drc 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
  }
  set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
  set handle [open $report_dir/${stage}_check.rpt w]
  puts $handle "detailed-route violations $drc"
  puts $handle "antenna violations $antennas (after $round repair rounds)"
  close $handle
  puts [exec cat $report_dir/${stage}_check.rpt]
}
