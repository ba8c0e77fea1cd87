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

# A leaf's sinks lie within this span of each other, and its buffer within
# it of their centre.
set clock_leaf_span 200

# clock wire model
# The platform's clock wire (2.49 ohm and 0.145 fF per um). On the partition
# it gave a mean register arrival of 2.23 ns after the tree, against 2.24 ns
# on the extraction as sign-off scales it (run C3b). An earlier model with a
# quarter of that capacitance had been fitted to an in-session extraction
# that read the tree 0.8 ns fast; on it the top's registers came out 3.52 ns
# after the tree and 4.20 ns at global route, while the partitions' clock
# pins, fed by short chains of large buffers, stayed where they were (run T1).
set clock_wire_resistance 2.48603e-3
set clock_wire_capacitance 1.44812e-4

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
# A partition's registers are clocked its mean insertion delay after its clk
# pin, and its port budgets take its port registers as clocked with that
# mean register. Each pin is clocked that much ahead of the top's flops that
# talk to the partition. The view carries the mean as a comment, written
# beside the timing model from the corner's scaled extraction, since the
# model's clock arcs give only the earliest sink (an SRAM, clocked early)
# and the latest. The shared tree report reads the advance under the SRAMs'
# name.
proc partition_insertion_delay {corner} {
  set handle [open [dict get $::partition_libs $corner]]
  set liberty [read $handle]
  close $handle
  if {![regexp {/\* mean_register_clock_arrival : ([\d.]+) ns over (\d+) registers \*/} $liberty -> delay count]} {
    utl::error FLW 320 "[dict get $::partition_libs $corner] gives no mean register clock arrival"
  }
  puts "partition insertion delay at $corner: $delay ns, the mean of $count registers"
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

# registers clocked early, and by how much (ns, late, slow corner). Sign-off
# holds registers on paths to a partition within 0.5 ns of the mean.
set early_launch_registers {u_reset_sync.stages* u_predictor.stripe_seg*}
set early_launch_advance 0.35

# gates whose registers are clocked late, and by how much (ns, late, slow
# corner). The advance register takes a 34 x 34-bit product across the
# position region and had 0.05 ns at 8.0 ns with its gate on the mean (run
# T15c), while its outputs had 0.76 ns to spare.
set late_capture_gates {u_predictor.u_advance_gate*}
set late_capture_delay 0.25

# Registers on clk itself that are clocked late by the same amount. The
# advance's base row takes a product of the same size from the error
# registers and pos_step, and read -0.100 ns at 8.0 ns on global route in run T18, where
# its flops sat on a leaf 0.36 ns ahead of the mean. Its only loads are the
# advance's addend, whose register is clocked late as well.
set late_capture_registers {u_predictor.advance_base*}

# The top has no walls of macros. Its rows stop three rows short of a
# partition, where a buffer that feeds a partition pin stands.
set walls {}
set macro_halo {0 11.34}

# repair after the tree
set setup_margin 0.1
set hold_margin 0.05
set hold_buffer_cell sg13g2_dlygate4sd3_1
set hold_area_limit 0.10
