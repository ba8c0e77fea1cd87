# bpc_top clock tree and post-tree repair settings

set clock_port clk
set position_clock_port pos_clk

# trees
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 150
set clock_max_fanout 8

# clock wire model
# The platform's clock wire (2.5 ohm and 0.145 fF per um) makes the routed
# partition's tree 0.8 ns slower than its extraction does. Metal4's
# resistance with a quarter of the capacitance comes within 0.18 ns, and the
# top's long trunks would otherwise be balanced on a delay they never have.
set clock_wire_resistance 0.63e-3
set clock_wire_capacitance 0.036e-3

# trunks
# The north strip's registers hang on the root, the south strip's on a wire
# down the channel below the clock pin, and the partitions on a row of
# buffers along the north strip's lowest rows.
set trunk_buffer sg13g2_buf_16
set feed_step 450

# balance
# Branches whose flops lie further than this from the mean, on average, are
# moved on the trunk.
set tree_balance_tolerance 0.05

# partition clock pins
# A partition's flops are clocked its own insertion delay after its clk pin.
# The view gives that delay as the clk pin's max_clock_tree_path arc, and
# each pin is clocked that much ahead of the top's flops that talk to the
# partition. The shared tree report reads the advance under the SRAMs' name.
proc partition_insertion_delay {corner} {
  set handle [open [dict get $::partition_libs $corner]]
  set liberty [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $liberty -> delay]} {
    utl::error FLW 320 "[dict get $::partition_libs $corner] gives its clk pin no max_clock_tree_path arc"
  }
  return $delay
}
set partition_advance [partition_insertion_delay $slow_corner]
set sram_clock_advance $partition_advance

# The register trunk is delayed until every partition pin can be reached
# this much ahead of its target, so that each pin's feed can make up the
# rest with buffers in series.
set partition_delay_margin 0.1
set partition_hang_reach 500
set partition_hang_chain 16

# buffers that hang pins on the trunk
set hang_buffer sg13g2_buf_8
set hang_delay 0.2
set hang_tolerance 0.03
set hang_reach 400
set hang_attempts 3

# The top has no walls of macros. Its rows stop three rows short of a
# partition, where a buffer that feeds a partition pin stands.
set walls {}
set macro_halo {0 11.34}

# repair after the tree
set setup_margin 0.1
set hold_margin 0.05
set hold_buffer_cell sg13g2_dlygate4sd3_1
set hold_area_limit 0.10
