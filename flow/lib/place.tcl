# Placement: global placement, electrical repair and legalization
source flow/lib/common.tcl

read_db $build_dir/floorplan.odb
read_timing_views
read_constraints $sdc_func
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# port buffers
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# electrical repair
repair_design
estimate_parasitics -placement

# legalization
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_violations.rpt
estimate_parasitics -placement

# supply connections
# Buffers from placement and repair join the supply nets only here.
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# timing
check_constraints place
report_stage_timing place
report_design_area
save_stage place
