# bpc_top design settings

set design bpc_top
# The partition's own RTL lies in rtl/ too. It is read as a black box and
# linked to the partition's views, never synthesized here.
set rtl_files [lsort [glob rtl/*.sv]]
set rtl_parameters {}
set sdc_func constraints/bpc_top.func.sdc
set sdc_shift constraints/bpc_top.shift.sdc
set clock_period 8.51

# synthesis
set synth_keep_modules {bpc_clock_gate*}
set synth_dont_use {sg13g2_buf_16 sg13g2_inv_16}

# The kit's SRAMs sit inside the partitions, so the top reads only the
# partition's own views.
set macro_masters {}
set partition bpc_quad
set partition_instances {u_quad0 u_quad1 u_quad2 u_quad3}
set partition_lef build/bpc_quad/views/bpc_quad.lef
set partition_libs {
  slow_1p08V_125C build/bpc_quad/views/bpc_quad_slow_1p08V_125C.lib
  typ_1p20V_25C   build/bpc_quad/views/bpc_quad_typ_1p20V_25C.lib
  fast_1p32V_m40C build/bpc_quad/views/bpc_quad_fast_1p32V_m40C.lib
}

# scan
set scan_enable_port scan_en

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
