# Second ECO round on the routed level: repair on sign-off's parasitics
#
# The first round (eco.tcl) timed its repairs on the same session's
# extraction, which read the partition over 2 ns better than sign-off did, so
# it left setup misses at the coefficient table's address, hold misses on
# shift links and a few capacitance and slew limits broken (run C3). This
# round reads the extraction back at each corner as sign-off scales it,
# repairs slew and capacitance, setup and hold, and routes the level again.
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl
source flow/lib/reroute.tcl

read_db $build_dir/eco.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
load_extracted_parasitics $build_dir/eco_repair_before
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing eco_repair_before
report_clock_checks eco_repair_before

# registers far from the mean and slow clock pins
# The first round mended them on its own extraction, which read the tree
# 0.8 ns faster than this one.
utl::info FLW 192 "[mend_clock_outliers eco_repair] clock edits for skew and slew"
utl::info FLW 193 "[remove_idle_clock_buffers] clock buffers left idle removed"
report_clock_checks eco_repair_mended

# repair
# The full reroute changes every wire again, so the limits and setup keep a
# margin. A 10% slew margin left two SRAM address pins 22% over in C3.
remove_fillers
repair_design -cap_margin 20 -slew_margin 30
repair_timing -setup -setup_margin 0.1
repair_hold_with_scan $eco_hold_margin
adopt_into_fences
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_repair_violations.rpt
report_hold_buffers eco_repair

reroute_level eco_repair
report_design_area

# The database is written before extraction, which drops the router's patches.
save_stage eco_repair

load_extracted_parasitics $build_dir/eco_repair_after
read_constraints $sdc_func
report_stage_timing eco_repair
report_scan_hold eco_repair
report_clock_tree eco_repair
report_clock_checks eco_repair
