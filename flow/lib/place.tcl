# Placement: global placement, electrical repair and legalization
source flow/lib/common.tcl

read_db $build_dir/spares.odb
read_timing_views
read_constraints $sdc_func
set_parasitics
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# port buffers
buffer_ports -inputs -outputs
adopt_into_fences

# In the partition the port buffers stay beside their pins during global
# placement. Left free, gpl drew the configuration inputs' buffers to the
# delay table's pending registers north of the coefficient table, so each
# such net crossed the table's row twice, from its south pin up to the buffer
# and back down to the coefficient table's pending registers, and the gap
# beside the table overflowed at global route (run C5, 235 nets across the
# row against 193 in C4). At the top the same holds for the buffers between
# a port and a partition's pin. gpl drew u_quad0's scan_out[4] buffer to the
# partition, 3.6 mm from its pin on the east edge, and repair never buffers
# a port's own net, so that wire stayed at a 6.5 ns slew (run T7).
set port_buffers {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  if {![info exists walls]} {
    set inner [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]] getNet]
    set partition_pins [lmap iterm [$inner getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    if {![llength $partition_pins]} {
      continue
    }
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_buffers $inst

  # A buffer whose pin lies in a fence joins it, or legalization would
  # push it out of the fence, past the coefficient table.
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
utl::info FLW 174 "[llength $port_buffers] port buffers held beside their pins"

# SRAM diodes
# The diodes beside the SRAMs' inputs are placed and fixed ahead of the
# cells, because after placement the band below the first row buffer had
# no free site within reach for 81 of them (C16). The ports' diodes wait
# for the diode stage: placed here as well, they moved the placement enough
# that hold repair at global route left five scan flops in that band with
# no site (C17).
if {[info exists macro_diodes_at_placement] && $macro_diodes_at_placement} {
  source flow/lib/macro_diodes.tcl
  set diodes [add_macro_diodes macro_diode 0]
  foreach entry $diodes {
    [lindex $entry 0] setPlacementStatus FIRM
  }
  utl::info FLW 332 "[llength $diodes] diodes fixed beside the SRAM inputs"
}

# global placement
# At the top, gpl keeps none of the buffers of its timing-driven repair. They
# would join no group, so gpl would push them out of every region, away from
# the nets they drive.
set region_args {}
if {[info exists partition]} {
  set region_args {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding {*}$region_args
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
adopt_into_fences

# regions of the top
# The regions only steer global placement. Repair and clock buffers join no
# group, and gpl and dpl would keep them out of every region as out of a
# fence, so the regions go once the cells stand in them.
if {[info exists partition]} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# broadcast buffers
# repair_design builds each broadcast bit's fan-out tree by load count, with
# no regard to where the loads lie. At the top it put five levels of buffers
# between the increment's register and the rate adders of one accumulator
# group, 2.56 ns of the path that missed 8.0 ns by 0.225 ns (run T7b). The
# loads above each partition, beyond a reach of the register, get one buffer
# at their centre instead, so that the bit runs as a trunk to one buffer per
# group. Synthesis leaves the adders' gates without hierarchical names, so
# the loads are grouped by place.
if {[info exists broadcast_registers]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set spans [lmap name $partition_instances {
    set box [[$block findInst $name] getBBox]
    list $name [$box xMin] [$box xMax]
  }]
  set reach [expr {$broadcast_reach * $units}]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp $broadcast_registers [$inst getName]]} {
      continue
    }
    lassign [[$inst findITerm Q] getAvgXY] - driver_x driver_y
    set net [[$inst findITerm Q] getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      if {![$iterm isInputSignal] || abs($x - $driver_x) + abs($y - $driver_y) < $reach} {
        continue
      }
      foreach span $spans {
        lassign $span name left right
        if {$x >= $left && $x < $right} {
          dict lappend groups $name $iterm
        }
      }
    }
    dict for {group iterms} $groups {
      set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
      set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
      insert_buffer -buffer_cell $broadcast_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list $x $y] -buffer_name broadcast_$count -net_name broadcast_net_$count
      incr count
    }
  }
  utl::info FLW 175 "$count broadcast buffers, one per group of loads"
}
estimate_parasitics -placement

# electrical repair
# repair_design leaves a net alone while the SDC holds it constant. The scan
# controls reach every flop (at the top, in all four partitions too), so their
# case analysis is lifted for the repair and set back to the functional 0 after it.
if {[info exists scan_control_ports]} {
  unset_case_analysis [get_ports $scan_control_ports]
}
repair_design
if {[info exists scan_control_ports]} {
  set_case_analysis 0 [get_ports $scan_control_ports]
}
adopt_into_fences

# wall crossings
if {[info exists walls]} {
  set crossings {}
  foreach wall $walls {
    lappend crossings {*}[buffer_wall_crossings $wall]
  }
  adopt_into_fences

  # The crossing buffers stand fixed while the rest is placed again around
  # them, so that each side's cells gather at their mouth.
  foreach inst [concat $crossings $port_buffers] {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -density $place_density -pad_left $cell_padding -pad_right $cell_padding
  foreach inst [concat $crossings $port_buffers] {
    $inst setPlacementStatus PLACED
  }

  # The detours lengthen the crossing nets, so their paths get one setup repair.
  estimate_parasitics -placement
  repair_timing -setup
}
estimate_parasitics -placement

# timing repair of the top
# repair_design buffers the top's broadcasts (the increment to seventeen
# adders along the north strip, the resets) for slew and fanout alone, with
# buffers too weak for the wire and the predictor's own loads deep in the
# tree. repair_timing sizes and rebuffers them for the paths they carry, and
# a second repair_design mends the few slews that its moves leave behind.
if {[info exists partition]} {
  repair_timing -setup
  repair_design
  estimate_parasitics -placement
}

# legalization
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# At the top, legalization costs the long broadcasts up to 0.2 ns after
# repair_timing had just met them, so they are repaired once more where the
# cells now stand.
if {[info exists partition]} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_violations.rpt
estimate_parasitics -placement

# supply connections
# Buffers from placement and repair join the supply nets only here.
global_connect
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/place_grid_$net.rpt
}

# timing
check_constraints place
report_stage_timing place
report_design_area
save_stage place
