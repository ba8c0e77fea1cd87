# bpc_quad, functional mode
source /opt/signoff/sdc.tcl

# clk
# The core period is 8.51 ns at 117.5 MHz and 8.0 ns at 125 MHz, which
# CORE_PERIOD selects. Both grades share every budget below.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# mode
# Functional use holds the scan controls at 0.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# The budgets below are what the top leaves the partition, the same at both
# grades. Each maximum stands at least 0.15 ns above the latest top's side
# that flat timing measures at the slow corner, because sign-off counts a
# budget from its reference register's late arrival, about 0.12 ns after the
# mean that flat timing counts from. Each minimum stands at or below the
# earliest side at both corners. The sides below are release 1.2's (run E6,
# 8.0 ns). Revision B's top clocks its reset synchronizer and the stripe
# segment's registers early and holds every side to its budget less that
# room, so that phase_in, stripe_seg and rst_n keep 1.2's budgets or less.
#
#                   latest   max      earliest slow / fast   min
#   phase_in        1.610    1.55     0.290 / 0.098          -0.1
#   stripe_seg      3.261    3.25     0.644 / 0.263           0.0
#   rst_n           2.849    2.5      1.493 / 0.511           0.0
#   pix_in_*        1.458    4.0      0.045 / 0.039          -0.2
#   cfg_*           2.194    3.0      0.122 / 0.061          -0.2
#   pix_out_*       3.361    4.0      0.425 / 0.096           0.0
#   scan_in         3.485    4.0      0.309 / 0.155           0.0
#   scan_out        3.949    4.2      0.645 / 0.319           0.0

# pixel and configuration inputs from the top's south strip
# The pixels are registered at the pins. The configuration bus runs up the
# side channel and through the gap beside the coefficient table to the
# tables' pending-write registers, whose load enables decode it.
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*]}]
set_input_delay {*}$outside -max 4.0 $pixel_inputs
set_input_delay {*}$outside -min -0.2 $pixel_inputs
set configuration_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 3.0 $configuration_inputs
set_input_delay {*}$outside -min -0.2 $configuration_inputs

# corrected pixels to the top's output registers in the south strip
set south_outputs [get_ports {pix_out_valid pix_out_data[*]}]
set_output_delay {*}$outside -max 4.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs

# phase from the accumulator groups just north of the partition
# phase_in feeds the coefficient table's address through the add and the
# clamp in the same cycle, so the top keeps its accumulator registers next to
# the partition's north edge.
set_input_delay {*}$outside -max 1.55 [get_ports {phase_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {phase_in[*]}]

# stripe segment, broadcast from the predictor to all four partitions
set_input_delay {*}$outside -max 3.25 [get_ports {stripe_seg[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {stripe_seg[*]}]

# synchronized reset from the top's north strip
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan data, idle in functional use but still wired to the chains
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
