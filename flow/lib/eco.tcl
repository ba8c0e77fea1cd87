# ECO on the routed level: SRAM clocks, hold and setup on extracted parasitics, incremental route
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl

read_db $build_dir/route.odb
read_timing_views
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so they are read once the
# parasitics are loaded.
set ::clock_tree_built 1
read_constraints $sdc_func
set clock_parasitics extracted
report_stage_timing eco_before
report_clock_tree eco_before
report_clock_checks eco_before

# snapshot
# Every net whose pins change or move loses its wires below, so that the
# router connects it afresh.
remove_fillers
set block [ord::get_db_block]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# SRAM clocks ahead
# The tree was balanced on estimated wires, which make the long branches to
# the flops slower than they are once extracted, while an SRAM's feed is
# mostly buffers. Each SRAM is hung again where the extracted arrivals put it
# the planned distance ahead of its flops.
set index 0
dict for {inst pins} [sram_clock_pins] {
  set target [expr {[mean_arrival [sram_neighbours $inst]] - $sram_clock_advance}]
  hang_clock_pins $pins $target sram_clock_eco_$index $sram_hang_reach $sram_hang_chain
  incr index
}
utl::info FLW 165 "[remove_idle_clock_buffers] idle tree buffers removed"

# registers far from the mean and slow clock pins
# Sign-off holds every register (each is on a port path through the scan
# enable) within 0.5 ns of the mean arrival, and clock pins to 150 ps of
# slew; after the reroute of run C2 seven registers were 0.59 ns early and
# four clock pins had 349 ps.
utl::info FLW 167 "[mend_clock_outliers eco] clock edits for skew and slew"
# Buffers whose every register moved are left without loads, which the
# router cannot take (DRT-0222).
utl::info FLW 168 "[remove_idle_clock_buffers] clock buffers left idle removed"
report_clock_checks eco_mended

# repair
# The full reroute below changes every wire again, so capacitance keeps a
# margin.
repair_design -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold_with_scan $eco_hold_margin
adopt_into_fences
detailed_placement
check_placement -verbose -report_file_name $report_dir/eco_violations.rpt

# wires of the changed nets
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name] || [dict get $locations $name] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set changed [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $connections $name] ||
      [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set changed $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
# Incremental routing failed twice here: the router cannot read back its own
# off-grid jogs at the SRAMs' and the block's pins (DRT-1010), and with those
# nets cleared its connectivity check stopped (DRT-0206). Every signal and
# clock wire is therefore removed and the level is routed again from a fresh
# global route, which costs one full detailed route.
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 166 "[llength $moved] cells placed or moved, [dict size $changed] nets changed, $rewired wires removed"
pin_access
global_route -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion

# routes
set drc_report $report_dir/eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# antennas
set round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations 1
  check_placement -verbose -report_file_name $report_dir/eco_violations.rpt
  global_connect
  detailed_route {*}$route_args
  incr round
}

# fill
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/eco_violations.rpt
global_connect
check_supply_pins

# reports
set drc 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set drc [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
set handle [open $report_dir/eco_check.rpt w]
puts $handle "detailed-route violations $drc"
puts $handle "antenna violations $antennas (after $round repair rounds)"
close $handle
puts [exec cat $report_dir/eco_check.rpt]
report_design_area
report_hold_buffers eco

# The database is written before extraction, which drops the router's patches.
save_stage eco

# timing on extracted parasitics
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
read_constraints $sdc_func
report_stage_timing eco
report_scan_hold eco
report_clock_tree eco
report_clock_checks eco
