# bpc_quad outline, macros, keep-outs and pins

set row_height 3.78

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

# macros by role
set row_buffer_0 [find_macro {*}[dict get $macros row_buffer_0]]
set row_buffer_1 [find_macro {*}[dict get $macros row_buffer_1]]
set coefficient_table [find_macro {*}[dict get $macros coefficient_table]]
set delay_table [find_macro {*}[dict get $macros delay_table]]
lassign [macro_size $row_buffer_0] row_buffer_width row_buffer_height
lassign [macro_size $coefficient_table] coefficient_width coefficient_height
lassign [macro_size $delay_table] delay_width delay_height

# cell area as the floorplan will hold it
# Synthesis buffers are taken out at this stage, and every flop becomes its
# scan twin, so the estimate drops the first and counts the second.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  if {[regexp {^sg13g2_df(rbpq?)_(\d)$} $name -> kind drive]} {
    set master [[ord::get_db] findMaster sg13g2_sdf${kind}_$drive]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}
set macro_area [expr {2 * $row_buffer_width * $row_buffer_height + $coefficient_width * $coefficient_height
  + $delay_width * $delay_height}]

# outline
# The core keeps the height of release 1.2 and the coefficient table its row,
# since the die-area goal, the top's floorplan and the partition's pins rest
# on them. The estimate above is reported as the utilization it gives.
utl::info FLW 120 [format "cell area %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
set core_left [lindex $core_margin 0]
set core_bottom [lindex $core_margin 1]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $core_left}] [expr {$core_top + $core_bottom}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

make_routing_tracks

# macros, south to north
# Row buffer 1 is mirrored about its horizontal axis, so that its pins face the
# interpolator band while it stands back to back with row buffer 0.
set y [expr {$core_bottom + $south_band}]
set y [expr {$core_bottom + [snap_up [expr {$y - $core_bottom}] $row_height]}]
place_macro -macro_name [$row_buffer_0 getName] -location [list $core_left $y] -orientation R0 -exact
set row_buffer_0_top [expr {$y + $row_buffer_height}]

set y [expr {$core_bottom + [snap_up [expr {$row_buffer_0_top + $back_to_back_gap - $core_bottom}] $row_height]}]
place_macro -macro_name [$row_buffer_1 getName] -location [list $core_left $y] -orientation MX -exact
set row_buffer_1_top [expr {$y + $row_buffer_height}]
set interpolator_bottom $row_buffer_1_top

set y [expr {$core_bottom + $coefficient_table_row * $row_height}]
place_macro -macro_name [$coefficient_table getName] -location [list $core_left $y] -orientation R0 -exact
set interpolator_top $y
set coefficient_bottom $y
set coefficient_top [expr {$y + $coefficient_height}]

# The delay table stands in the north-west corner, flush with the top edge
# as far as the row grid allows.
set y [expr {$core_top - $delay_height}]
set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
place_macro -macro_name [$delay_table getName] -location [list $core_left $y] -orientation R0 -exact
set delay_bottom $y
set delay_right [expr {$core_left + $delay_width}]

# rows under the macros and their halos
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# gap beside the coefficient table
# No cell may stand in the gap east of the coefficient table, because the
# fetch address, the delay-table writes, clock, reset and scan all pass there.
set gap_left [expr {$core_left + $coefficient_width}]
set gap_bottom [expr {$coefficient_bottom - [lindex $macro_halo 1]}]
set gap_top [expr {$coefficient_top + [lindex $macro_halo 1]}]
create_blockage -region [list $gap_left $gap_bottom $core_right $gap_top]

# north fence
# The delay side of the fetch unit stays north of the coefficient table: the
# offset, pending-write and written registers, the add and clamp that feed the
# held delay, and the coefficient address. The global placer does not see the
# table as a wall, and would spread these cells and the interpolators across it.
# The held delay registers stay south with their loads, so that only the sum
# crosses.
set north_flops [get_cells {u_fetch.offset_* u_fetch.delay_pending* u_fetch.delay_written*}]
set held_flops [get_cells {u_fetch.whole_delay* u_fetch.short_delay*}]
set north_ends [get_pins -of_objects [concat $north_flops $held_flops] -filter "direction==input"]
lappend north_ends {*}[get_pins -of_objects [get_cells [$delay_table getName]] -filter "direction==input"]
lappend north_ends {*}[get_pins [$coefficient_table getName]/A_ADDR*]
set north_names {}
foreach flop $north_flops {
  dict set north_names [get_full_name $flop] 1
}
set north [odb::dbRegion_create $block north]
$north setRegionType EXCLUSIVE
odb::dbBox_create $north [expr {round($core_left * $units)}] [expr {round(($coefficient_top + [lindex $macro_halo 1]) * $units)}] \
  [expr {round($core_right * $units)}] [expr {round($core_top * $units)}]
set north_group [odb::dbGroup_create $north north]
foreach cell [get_fanin -to $north_ends -only_cells -flat] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && (![regexp {^sg13g2_s?df} $master] || [dict exists $north_names [get_full_name $cell]])} {
    $north_group addInst [sta::sta_to_db_inst $cell]
  }
}
$north_group addInst $delay_table
utl::info FLW 121 "[llength [$north_group getInsts]] cells in the north fence"

# pins
# The pixel bytes of each beam sit side by side, input before output, in beam
# order from the west under row buffer 0. The configuration bus enters under
# the side channel, which leads it north past the row buffers.
set pixel_pins [concat [port_bits pix_in_valid] [port_bits pix_out_valid]]
foreach beam {0 1 2 3} {
  foreach port {pix_in_data pix_out_data} {
    lappend pixel_pins {*}[lrange [port_bits $port] [expr {8 * $beam}] [expr {8 * $beam + 7}]]
  }
}
set channel_left [expr {$core_left + $row_buffer_width}]
place_edge_pins south $pixel_pins [expr {$core_left + $pin_edge_clearance}] \
  [expr {$channel_left - $pin_edge_clearance}] $vertical_pin_layer
set config_pins [concat [port_bits cfg_valid] [port_bits cfg_addr] [port_bits cfg_data]]
place_edge_pins south $config_pins [expr {$channel_left + $pin_edge_clearance}] \
  [expr {$core_right - $pin_edge_clearance}] $vertical_pin_layer

# The phase inputs enter beside the delay table, closest to the gap that
# leads to the coefficient table's address. Clock and reset take the east end.
set north_pins [concat [port_bits stripe_seg] [port_bits phase_in] [port_bits rst_n] [port_bits clk]]
place_edge_pins north $north_pins [expr {$delay_right + [lindex $macro_halo 0] + $pin_edge_clearance}] \
  [expr {$core_right - $pin_edge_clearance}] $vertical_pin_layer

# Scan enters the west edge in the interpolator band, which holds most flops.
set scan_pins [concat [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in] [port_bits scan_out]]
place_edge_pins west $scan_pins [expr {$interpolator_bottom + [lindex $macro_halo 1] + $pin_edge_clearance}] \
  [expr {$interpolator_top - [lindex $macro_halo 1] - $pin_edge_clearance}] $horizontal_pin_layer
