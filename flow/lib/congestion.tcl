# Global route of the placed design, an early look at congestion
source flow/lib/common.tcl

read_db $build_dir/place.odb
read_timing_views
read_constraints $sdc_func
set_parasitics
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set report $report_dir/congestion_violations.rpt
file delete $report
global_route -congestion_report_file $report -allow_congestion

# overflow by place
# Each violation names its box. Those over a macro have no capacity at all,
# since the SRAMs block Metal1 to Metal4, and belong to nets that take no
# detour through the channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
set totals [dict create macro 0 keepout 0 elsewhere 0]
set text ""
if {[file exists $report]} {
  set handle [open $report]
  set text [read $handle]
  close $handle
}
foreach {-> overflow x0 y0 x1 y1} [regexp -all -inline \
    {overflow:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [expr {round(($x0 + $x1) / 2 * $units)}]
  set y [expr {round(($y0 + $y1) / 2 * $units)}]
  set place elsewhere
  foreach box $macros {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set place macro
    }
  }
  foreach box $keepouts {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set place keepout
    }
  }
  dict incr totals $place $overflow
}
set summary [open $report_dir/congestion.rpt w]
puts $summary [format "%-36s %8d" "overflow over macros" [dict get $totals macro]]
puts $summary [format "%-36s %8d" "overflow in the keep-outs" [dict get $totals keepout]]
puts $summary [format "%-36s %8d" "overflow elsewhere" [dict get $totals elsewhere]]
close $summary
puts [exec cat $report_dir/congestion.rpt]

# The gap beside the coefficient table is planned for wires only, so it must
# route without overflow.
if {[dict get $totals keepout]} {
  utl::error FLW 150 "global route overflows in a keep-out, see $report_dir/congestion.rpt"
}
