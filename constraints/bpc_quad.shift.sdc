# bpc_quad, scan shift mode
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# mode
# Shift holds scan enable and test mode at 1.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# scan chains
# The chains run from the top's scan pins on its short edges, up to two
# partitions away, so a quarter of the shift cycle is given to each side.
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional inputs and outputs, with the budgets of functional use
set south_inputs [get_ports {pix_in_valid pix_in_data[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max 4.0 $south_inputs
set_input_delay {*}$outside -min -0.2 $south_inputs
set south_outputs [get_ports {pix_out_valid pix_out_data[*]}]
set_output_delay {*}$outside -max 4.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs
set_input_delay {*}$outside -max 1.55 [get_ports {phase_in[*]}]
set_input_delay {*}$outside -min -0.1 [get_ports {phase_in[*]}]
set_input_delay {*}$outside -max 3.25 [get_ports {stripe_seg[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {stripe_seg[*]}]
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
