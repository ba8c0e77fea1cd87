# bpc_quad design settings

set design bpc_quad
set rtl_files [lsort [glob rtl/*.sv]]
set rtl_parameters {}
set sdc_func constraints/bpc_quad.func.sdc
set sdc_shift constraints/bpc_quad.shift.sdc
# The database serves both speed grades, so it is built for the faster one.
# The constraints follow CORE_PERIOD, which a sign-off step may set to
# either grade.
set clock_period 8.0
if {![info exists ::env(CORE_PERIOD)]} {
  set ::env(CORE_PERIOD) $clock_period
}

# synthesis
set synth_keep_modules {bpc_clock_gate* bpc_sram_* bpc_phase_slot*}
set synth_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# macros by role: master and instance pattern
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set macros {
  row_buffer_0      {RM_IHPSG13_2P_512x32_c2_bm_bist {g_pair?\[0?\].u_row_buffer.u_sram/*}}
  row_buffer_1      {RM_IHPSG13_2P_512x32_c2_bm_bist {g_pair?\[1?\].u_row_buffer.u_sram/*}}
  coefficient_table {RM_IHPSG13_1P_64x64_c2_bm_bist u_fetch.u_coefficient_table/*}
  delay_table       {RM_IHPSG13_1P_256x32_c2_bm_bist u_fetch.u_delay_table/*}
}

# floorplan
set core_width 860.16
# release 1.2's outline: 307 rows, the coefficient table on row 245
set core_height 1160.46
set coefficient_table_row 245
set core_margin {4.80 7.56}
set south_band 90
set back_to_back_gap 7.56
set macro_halo {10.08 11.34}
set pin_edge_clearance 10
set vertical_pin_layer Metal4
set horizontal_pin_layer Metal3

# scan
set scan_enable_port scan_en
set scan_control_ports {scan_en scan_mode}

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 74.88
set strap_offset 18.72
set sram_strap_width 1.8
set sram_strap_pitch 15.12
set sram_strap_offset 2.0

# placement
set repair_dont_use {sg13g2_buf_16 sg13g2_inv_16}
set place_density 0.65
set cell_padding 0
set signal_layers Metal2-Metal5
set walls {{row_buffer_0 row_buffer_1} {coefficient_table}}

# global route
# The early look at congestion after placement reserves 30% of every layer.
# The route itself reserves 20%: the tree and the hold buffers add wires in
# the side channel, the gap and the south band, which overflowed at 30% and
# far more at 65% on Metal2.
set routing_adjustment 0.3
set route_layer_adjustments {Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
# Each incremental route after a repair gives back up to 0.25 ns of setup
# and 0.07 ns of hold, hence the margins.
set route_setup_margin 0.2
set route_hold_margin 0.1
set route_repair_rounds 2
set route_start_setup -0.05
set route_start_hold -0.01
set antenna_diode sg13g2_antennanp
set antenna_iterations 3
set antenna_ratio_margin 10
# Each SRAM input has a diode this near (um; flow/lib/macro_diodes.tcl),
# placed before the cells. The clock pins have none: the tree builder's
# latency balancing crashed on a diode on an SRAM's clock net (ODB-0047,
# then signal 11), and each SRAM clock pin is driven by a buffer hung
# beside it.
set macro_diode_reach 50
set macro_diode_outputs 0
set macro_diode_clocks 0
set macro_diodes_at_placement 1
# The top has no rows beside a partition, so its diodes stood 436 to 600 um
# from the scan inputs on the west edge (T19). Inputs on the side edges get
# their diodes here, in the partition's own rows.
set port_diode_edges {west east}

# detailed route
set antenna_route_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# hand-off
# The ECO's database is the last one of the partition.
set final_source eco
