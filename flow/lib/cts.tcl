# Clock tree: tree, gated branches balanced, SRAM clocks ahead, repair at both corners
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl

read_db $build_dir/scan.odb
read_timing_views
read_constraints $sdc_func
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on its short tree for macros and
# gates, clocked an uncontrolled amount ahead, so their clock pins are
# taken off the net here and hung on the trunk once the tree stands.
set srams [sram_clock_pins]
dict for {inst pins} $srams {
  foreach pin $pins {
    $pin disconnect
  }
}

# tree
# Dummy loads are left out because the tree builder finds no master for its
# dummy cell in the restricted library (CTS-0118).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# root buffer at the clock pin
# The tree builder puts its root at the middle of the sinks, and the port's
# driver would then drive a millimetre of wire. The north fence covers the
# pin, so the buffer joins it, or legalization would push it south of the
# coefficient table.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set units [$block getDbUnitsPerMicron]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets $clock_port] \
  -location [list [expr {$root_x / double($units)}] [expr {$root_y / double($units)}]] \
  -buffer_name clock_root_buffer -net_name clock_root
join_fence [[lindex [[[$block findBTerm $clock_port] getNet] getITerms] 0] getInst]
adopt_into_fences
detailed_placement

# wall crossings
# The H-tree runs straight over the SRAMs, where the global router finds no
# capacity, and its buffers on the SRAMs are legalized to either side, so
# each tree net with loads across a wall gets a buffer at the passage, as the
# signal nets did in placement.
foreach net [tree_nets [clock_root_net] 1] {
  $net setSigType CLOCK
}
foreach wall $walls {
  buffer_wall_crossings $wall CLOCK $hang_buffer
}
foreach net [tree_nets [clock_root_net] 1] {
  $net setSigType CLOCK
}
adopt_into_fences
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_tree

# balance
# The tree builder balances the gated branches against the free tree only
# coarsely, and leaves the flops south of the row buffers later than the
# rest, so whole branches are moved on the trunk towards the mean.
set flops [concat {*}[dict values [register_clock_pins]]]
set moved [balance_tree [mean_arrival $flops] $tree_balance_tolerance]
utl::info FLW 163 "$moved branches moved on the trunk, [remove_idle_clock_buffers] idle trunk buffers removed"
estimate_parasitics -placement
report_clock_tree cts_tree_balanced

# SRAM clocks ahead
set index 0
dict for {inst pins} $srams {
  set target [expr {[mean_arrival [sram_neighbours $inst]] - [sram_advance $inst]}]
  hang_clock_pins $pins $target sram_clock_feed_$index $sram_hang_reach $sram_hang_chain
  incr index
}
remove_idle_clock_buffers
adopt_into_fences
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_tree_violations.rpt
global_connect
estimate_parasitics -placement
report_clock_tree cts_sram

# timing with the tree
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
check_constraints cts
report_stage_timing cts_pre_repair

# repair at both corners
# Hold buffers and legalization cost some setup, so setup is repaired once
# more where the cells then stand.
repair_timing -setup -setup_margin $setup_margin
repair_hold_with_scan $hold_margin
adopt_into_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_violations.rpt
global_connect
check_supply_pins
estimate_parasitics -placement

# reports
report_stage_timing cts
report_scan_hold cts
report_clock_tree cts
report_hold_buffers cts
report_design_area
save_stage cts
