# Detailed route: routing, antenna rounds, fill and extracted timing
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl

read_db $build_dir/diodes.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# routes
set drc_report $report_dir/route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# antennas
# A diode changes the placement around it, so each round routes again.
set round 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations 1
  check_placement -verbose -report_file_name $report_dir/route_violations.rpt
  global_connect
  detailed_route {*}$route_args
  incr round
}

# fill
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/route_violations.rpt
global_connect
check_supply_pins

# reports
set drc 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
set handle [open $report_dir/route_check.rpt w]
puts $handle "detailed-route violations $drc"
puts $handle "antenna violations $antennas (after $round repair rounds)"
close $handle
puts [exec cat $report_dir/route_check.rpt]
report_design_area
report_hold_buffers route

# The database is written before extraction, which drops the router's patches.
save_stage route

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so they are read once the
# parasitics are loaded.
set ::clock_tree_built 1
read_constraints $sdc_func
report_stage_timing route
report_scan_hold route
report_clock_tree route
report_clock_checks route
