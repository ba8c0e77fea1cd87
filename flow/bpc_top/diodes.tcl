# bpc_top after global route: a diode beside every gate that a partition output drives, and on every partition input
#
# The tree stage put the diodes beside the gates of that time; global
# route's hold repair then put buffers between the partitions' outputs and
# those gates, up to 280 um from the diodes, and between a diode and the
# partition input that it guarded.
source flow/lib/common.tcl
source flow/bpc_top/reports.tcl

read_db $build_dir/groute.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $antenna_diode]
global_route -start_incremental
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set diodes {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $antenna_diode} {
        lappend diodes $other
      }
    }

    # an input without a diode gets one outside the partition's edge beside it
    if {[$iterm isInputSignal]} {
      if {![llength $diodes]} {
        lassign [$iterm getAvgXY] - x y
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - 2 * $row_height : [$box yMax] + $row_height}]
        set diode [odb::dbInst_create $block $diode_master partition_input_diode_$added]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
      }
      continue
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq $antenna_diode} {
        continue
      }
      lassign [$load getAvgXY] - x y
      set nearest inf
      foreach diode $diodes {
        lassign [$diode getAvgXY] - diode_x diode_y
        set nearest [expr {min($nearest, (abs($diode_x - $x) + abs($diode_y - $y)) / double($units))}]
      }
      if {$nearest <= $diode_gate_reach} {
        continue
      }
      set diode [odb::dbInst_create $block $diode_master partition_gate_diode_$added]
      lassign [[$load getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes [$diode findITerm A]
      incr added
    }
  }
}
utl::info FLW 330 "$added diodes added beside gates that partition outputs drive and on partition inputs"
detailed_placement
check_placement -verbose -report_file_name $report_dir/groute_violations.rpt
global_connect
check_supply_pins
global_route -end_incremental -congestion_report_file $report_dir/groute_diodes_congestion.rpt -allow_congestion
check_partition_diodes groute
save_stage groute
