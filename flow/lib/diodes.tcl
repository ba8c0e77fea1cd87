# Diodes at hardened blocks after global route (flow/lib/macro_diodes.tcl)
#
# Global route's repairs put hold and setup buffers between a block's pins
# and the diodes that an earlier stage put there (at the top, the tree
# stage's diodes at the partitions, up to 280 um from their gates). So the
# diodes are checked and added here, on the repaired netlist, and the check
# stops the run if one is missing.
source flow/lib/common.tcl
source flow/lib/macro_diodes.tcl

read_db $build_dir/groute.odb
read_timing_views
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
global_route -start_incremental
set added [add_macro_diodes macro_diode]
utl::info FLW 330 "[llength $added] diodes added at block inputs and at gates that block outputs drive"
if {[llength [$block getRegions]]} {
  adopt_into_fences
}
detailed_placement
utl::info FLW 333 "[pull_diodes_in] diodes moved back within reach after legalization"
check_placement -verbose -report_file_name $report_dir/groute_violations.rpt
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/groute_diodes_congestion.rpt -allow_congestion
check_macro_diodes groute
save_stage diodes
