# bpc_quad clock tree and post-tree repair settings

set clock_port clk

# tree
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most eight sinks.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set clock_max_fanout 8

# balance
# Branches of the tree whose flops lie further than this from the mean, on
# average, are moved on the trunk.
set tree_balance_tolerance 0.05

# SRAM clocks
# Read data comes 6.6 ns after the clock (5.2 ns on the tables) and the
# inputs need up to 0.95 ns of hold at the slow corner, so each SRAM is
# clocked this far ahead of the registers that talk to it.
set sram_clock_advance 0.5

# The coefficient table is clocked after its flops instead. Its address comes
# from phase_in through the phase plus offset sum and the clamp in the fetch
# cycle, which missed by 0.333 ns with the table 0.5 ns ahead, while its read
# data reached the coefficient registers with 2.14 ns to spare (run C4). At
# 8.0 ns the address still missed by 0.038 ns with the table 0.5 ns late
# (run C7), so it is 0.7 ns late. Its inputs then need about 1.7 ns of hold
# at the slow corner, which repair gives the pending-write registers' short
# paths.
set sram_clock_advances {u_fetch.u_coefficient_table/u_macro -0.7}

# The SRAMs south of the row buffers and north of the coefficient table see
# only the ends of the tree within reach, which come too late. They hang on
# an earlier net through up to this many buffers in series.
set sram_hang_reach 800
set sram_hang_chain 16

# buffers that hang pins on the trunk
set hang_buffer sg13g2_buf_8
set hang_delay 0.2
set hang_tolerance 0.03
set hang_reach 400
set hang_attempts 3

# repair after the tree
# Setup reads worse at global route than after the tree, so the tree stage
# repairs with a margin.
set setup_margin 0.1
set hold_margin 0.05
set hold_buffer_cell sg13g2_dlygate4sd3_1
set hold_area_limit 0.10
