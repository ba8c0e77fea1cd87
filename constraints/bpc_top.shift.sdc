# bpc_top scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pos_clk -period 40.0 [get_ports pos_clk]
set_clock_uncertainty -setup 0.75 [get_clocks pos_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pos_clk]

# mode
# The tester shifts the chains, so every flop takes its scan input, the clock
# gates are open and the resets follow their pins.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set position_arrival [at_mean_arrival pos_clk]

# hub interface
set_input_delay {*}$core_arrival -max 3.4 [get_ports hub_in_*]
set_input_delay {*}$core_arrival -min 0.0 [get_ports hub_in_*]
set_output_delay {*}$core_arrival -max 3.8 [get_ports hub_out_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports hub_out_*]

# position interface
set_input_delay {*}$position_arrival -max 12.5 [get_ports pos_in_*]
set_input_delay {*}$position_arrival -min 0.0 [get_ports pos_in_*]

# tester
# The resets are driven like any other tester input while scan_mode bypasses
# their synchronizers, so they are timed against their clocks, hold included.
set tester_budget 10.0
set core_tester_inputs [get_ports {scan_in[0:24] rst_n}]
set position_tester_inputs [get_ports {scan_in[25] pos_rst_n}]
set_input_delay {*}$core_arrival -max $tester_budget $core_tester_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_tester_inputs
set_output_delay {*}$core_arrival -max $tester_budget [get_ports {scan_out[0:24]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[0:24]}]
set_input_delay {*}$position_arrival -max $tester_budget $position_tester_inputs
set_input_delay {*}$position_arrival -min 0.0 $position_tester_inputs
set_output_delay {*}$position_arrival -max $tester_budget [get_ports {scan_out[25]}]
set_output_delay {*}$position_arrival -min 0.0 [get_ports {scan_out[25]}]

# position crossing, pos_clk to clk
# The same paths are bounded as in the functional mode, with the functional
# bound, because shifting alone never takes them once the chains are stitched.
set crossing_bound 8.51
if {[info exists ::env(CORE_PERIOD)]} {
  set crossing_bound $::env(CORE_PERIOD)
}

# The toggle enters its two-flop synchronizer. Within one clk period it is
# seen at most one edge late, which the position latency budget allows for.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells u_position_capture.position_toggle*] \
  -to [get_cells u_sample_sync.u_toggle_sync.first_stage*]
set_false_path -hold \
  -from [get_cells u_position_capture.position_toggle*] \
  -to [get_cells u_sample_sync.u_toggle_sync.first_stage*]

# The holding register changes only at the edge that flips the toggle, and
# the sample register takes it no sooner than three clk edges after the
# toggle's first stage. One clk period on both leaves two periods for the
# skew between the trees, which -ignore_clock_latency leaves out. That the
# load waits for the synchronized toggle is held by the sign-off crossings
# check (a qualified crossing), not by timing.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells u_position_capture.position_held*] \
  -to [get_cells u_sample_sync.sample_position*]
set_false_path -hold \
  -from [get_cells u_position_capture.position_held*] \
  -to [get_cells u_sample_sync.sample_position*]

# The held time stamp changes with the position, and its register takes
# it one clk edge earlier, two edges after the toggle's first stage. One clk
# period on both leaves one period for the skew between the trees.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells u_position_capture.time_held*] \
  -to [get_cells u_sample_sync.sample_time*]
set_false_path -hold \
  -from [get_cells u_position_capture.time_held*] \
  -to [get_cells u_sample_sync.sample_time*]
