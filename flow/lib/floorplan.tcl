# Floorplan: outline, macros, pins, scan flops and power grid
source flow/lib/common.tcl

# netlist and constraints
read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_func
set_parasitics

# outline, tracks, macros, keep-outs and pins
source flow/$level/floorplan.tcl
check_macro_placement

# buffers from synthesis and tie fanout
# ABC buffers for a wire load it guessed, so we take them out here and let
# repair_design buffer the placed nets.
remove_buffers
set_dont_use $repair_dont_use
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]

# scan flops
# scan_replace must run before the power grid is built, or it crashes. Until
# the chains are stitched after placement, each scan flop's SCD takes its own
# Q, so that no scan input floats or stands unconstrained.
scan_replace
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master]} {
    incr scan_flops
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_q]
    }
    set data [$inst findITerm SCD]
    if {[$data getNet] eq "NULL"} {
      $data connect [$output getNet]
    }
  } elseif {[regexp {^sg13g2_df} $master]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  utl::error FLW 110 "$plain_flops flops have no scan twin after scan_replace"
}
utl::info FLW 111 "$scan_flops scan flops, enables on $scan_enable_port"

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The SRAMs' supply pins run upright on Metal4 and the core grid never
# reaches them, so each SRAM gets Metal5 straps across its pins.
if {[llength $macro_masters]} {
  define_pdn_grid -macro -name sram -cells $macro_masters -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen
global_connect

# supply connections
# The cells are not placed yet, so the grid check covers the macros here and
# placement checks every cell.
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/floorplan_grid_$net.rpt
}

check_constraints floorplan
report_design_area
save_stage floorplan
