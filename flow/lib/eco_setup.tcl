# Third ECO round on the routed level: setup and slew with the reroute's margin
#
# The second round met setup at -0.297 ns on sign-off's scaled extraction,
# and its full reroute then lengthened the coefficient table's address nets,
# which sign-off read at -0.665 ns with five slews over their limit (run C3b).
# Weak gates drove long wires there (an o21ai_1 into 195 fF at a 2.88 ns
# slew). This round repairs on the rerouted level's own extraction, with a
# setup margin above the 0.37 ns that the reroute cost and a slew margin of
# 50%, and routes the level again.
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl
source flow/lib/reroute.tcl

read_db $build_dir/eco_repair.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
load_extracted_parasitics $build_dir/eco_setup_before
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing eco_setup_before
report_clock_checks eco_setup_before

# repair
remove_fillers
repair_design -cap_margin 30 -slew_margin 50
repair_timing -setup -setup_margin 0.45
repair_hold_with_scan $eco_hold_margin
adopt_into_fences
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_setup_violations.rpt
report_hold_buffers eco_setup
report_stage_timing eco_setup_placed

reroute_level eco_setup
report_design_area

# The database is written before extraction, which drops the router's patches.
save_stage eco_setup

load_extracted_parasitics $build_dir/eco_setup_after
read_constraints $sdc_func
report_stage_timing eco_setup
report_scan_hold eco_setup
report_clock_tree eco_setup
report_clock_checks eco_setup
