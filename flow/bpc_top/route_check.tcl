# bpc_top after detailed routing: extracted arrivals, own cells and the partitions' diodes
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/bpc_top/reports.tcl
source flow/lib/macro_diodes.tcl

read_db $build_dir/route.odb
read_timing_views
set_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so they are read once the
# parasitics are loaded.
set ::clock_tree_built 1
read_constraints $sdc_func

report_top_clock route
report_top_cells route
check_macro_diodes route
