# bpc_top design settings

set design bpc_top
# The top reads its own modules alone. The partition is the black-box cell of
# its Liberty view, so its RTL and the SRAM wrappers inside it stay out.
set rtl_modules {
  bpc_top bpc_front_end bpc_position_capture bpc_sample_sync bpc_sync
  bpc_reset_sync bpc_predictor bpc_booth_rows bpc_accumulators bpc_clock_gate
}
set rtl_files [lmap module $rtl_modules {string cat rtl/$module.sv}]
set rtl_parameters {}
set sdc_func constraints/bpc_top.func.sdc
set sdc_shift constraints/bpc_top.shift.sdc
# The database serves both speed grades, so it is built for the faster one.
# The constraints follow CORE_PERIOD, which a sign-off step may set to
# either grade.
set clock_period 8.0
if {![info exists ::env(CORE_PERIOD)]} {
  set ::env(CORE_PERIOD) $clock_period
}

# synthesis
set synth_keep_modules {bpc_clock_gate*}
set synth_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# The kit's SRAMs sit inside the partitions, so the top reads only the
# partition's own views.
set macro_masters {}
set partition bpc_quad
set partition_instances {u_quad0 u_quad1 u_quad2 u_quad3}
set partition_lef build/bpc_quad/views/bpc_quad.lef
# the partition's input budgets (constraints/bpc_quad.func.sdc), and the room
# below each that the top's flow keeps
set partition_input_budgets {phase_in* 1.55 stripe_seg* 3.25 rst_n 2.5 cfg_* 3.0 pix_in_* 4.0}
set partition_budget_room 0.15
set partition_libs {
  slow_1p08V_125C build/bpc_quad/views/bpc_quad_slow_1p08V_125C.lib
  typ_1p20V_25C   build/bpc_quad/views/bpc_quad_typ_1p20V_25C.lib
  fast_1p32V_m40C build/bpc_quad/views/bpc_quad_fast_1p32V_m40C.lib
}

# scan
set scan_enable_port scan_en
set scan_control_ports {scan_en scan_mode}

# power grid
# The TopMetal1 straps repeat the partition's own width and pitch, and the
# floorplan lines them up with the partition's straps.
set rail_width 0.44
set strap_width 2.2
set strap_pitch 74.88

# placement
set repair_dont_use {sg13g2_buf_16 sg13g2_inv_16}
set place_density 0.6
set cell_padding 1
set signal_layers Metal2-Metal5

# Each bit of the increment gets one buffer for its loads above each
# partition, beyond the reach of its register (um). Database names keep the
# backslash before a bracket.
set broadcast_registers {^u_predictor\.inc\\?\[\d+\\?\]}
set broadcast_reach 300
set broadcast_buffer sg13g2_buf_8

# global route
set route_layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
# From global route to the routed extraction the increment lost 0.435 ns in
# T7b and 0.384 ns in T8a, so repair at global route keeps 0.5 ns on it.
set route_setup_margin 0.5
set route_hold_margin 0.1
set route_repair_rounds 2
set route_start_setup -0.05
set route_start_hold -0.01
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_ratio_margin 10

# Each partition input and each gate that a partition output drives has a
# diode this near (um; flow/lib/macro_diodes.tcl).
set macro_diode_reach 50
set macro_diode_outputs 1

# detailed route
set antenna_route_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# hand-off
# The routed database is the last one of the top.
set final_source route
