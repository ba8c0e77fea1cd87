# Settings and procedures shared by the OpenROAD stages

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
set lib_dir build/lib
set corners {slow_1p08V_125C fast_1p32V_m40C}
set slow_corner slow_1p08V_125C
file mkdir $report_dir

# Runs must repeat exactly, so the thread count is fixed here.
set_thread_count 8

source flow/$level/setup.tcl
source flow/lib/views.tcl
if {[info exists partition]} {
  source flow/lib/partition.tcl
}

proc read_physical_views {} {
  global lib_dir macro_masters
  read_lef [library_view $lib_dir tech_lef]
  read_lef $lib_dir/sg13g2_bpc_stdcell.lef
  foreach master $macro_masters {
    read_lef [library_view $lib_dir lef $master]
  }
  if {[info exists ::partition_lef]} {
    read_lef $::partition_lef
  }
}

# The SRAMs' fast view is characterised at -55 C, and serves the cells' -40 C corner.
proc read_timing_views {} {
  global lib_dir macro_masters corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/sg13g2_bpc_$corner.lib
    foreach master $macro_masters {
      read_liberty -corner $corner [library_view $lib_dir lib_$corner $master]
    }
    if {[info exists ::partition_libs]} {
      read_liberty -corner $corner [dict get $::partition_libs $corner]
    }
  }
}

proc set_parasitics {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# OpenSTA only warns about a name that matches nothing, which would leave a
# constraint silently unapplied, so every warning of read_sdc stops the run.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 101 "$sdc: [llength $warnings] warning(s) while reading:\n[join $warnings \n]"
  }
  if {[info exists ::partition_input_budgets] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    hold_partition_inputs
  }
}

proc check_constraints {stage} {
  global report_dir
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  if {[info exists ::partition]} {
    set messages [drop_untimed_partition_outputs $messages]
  }
  set messages [drop_spare_clock_pins $messages]
  set handle [open $report_dir/${stage}_check_setup.rpt w]
  puts -nonewline $handle $messages
  close $handle
  if {[string trim $messages] ne ""} {
    utl::error FLW 102 "check_setup found problems (see $report_dir/${stage}_check_setup.rpt):\n[string range $messages 0 2000]"
  }
}

# Spare flops have their clock pins tied off, so check_setup lists them as
# unclocked. Those lines go, and the warning stays for any other pin.
proc drop_spare_clock_pins {messages} {
  set kept {}
  set pins {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      if {![string match spare_*/CLK $name]} {
        lappend pins $name
      }
      continue
    }
    set listing 0
    lappend kept $line
  }
  if {[llength $pins]} {
    set kept [linsert $kept 0 "Warning: There are [llength $pins] unclocked register/latch pins." \
      {*}[lmap name $pins {string cat "  " $name}]]
  }
  return [join $kept "\n"]
}

# The cells' pins sit on a 0.48 by 0.42 um grid on Metal1 to Metal5, which
# the kit's own track offsets miss.
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The one instance of a master whose name matches a pattern.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 103 "[llength $found] instances of $master match '$pattern', expected one"
  }
  return [lindex $found 0]
}

# The bits of a port in ascending order, or the port itself.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $bterm_name] == 0 &&
        [regexp {\[(\d+)\]$} [string range $bterm_name [string length $name] end] -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 104 "no port named $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pins spread evenly from one coordinate to another along an edge, each on a
# routing track of its layer.
proc place_edge_pins {edge names from to layer_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($units)}]
  set length [expr {max(4 * $width, ceil([$layer getArea] / $width * 100) / 100.0)}]
  set vertical [expr {$edge in {north south}}]
  set grid [$block findTrackGrid $layer]
  if {$vertical} {
    set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($units)}]
    set start [expr {[lindex [$grid getGridPatternX 0] 0] / double($units)}]
  } else {
    set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($units)}]
    set start [expr {[lindex [$grid getGridPatternY 0] 0] / double($units)}]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {$start + round(($along - $start) / $pitch) * $pitch}]
    set inset [expr {$length / 2}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($units) - $inset}]] }
      south { set location [list $along [expr {[$die yMin] / double($units) + $inset}]] }
      west  { set location [list [expr {[$die xMin] / double($units) + $inset}] $along] }
      east  { set location [list [expr {[$die xMax] / double($units) - $inset}] $along] }
    }
    set size [expr {$vertical ? [list $width $length] : [list $length $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

# Every macro placed, inside the core, on the row and site grid, and clear of
# the others.
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - $origin_x) % $site_width || ([$box yMin] - $origin_y) % $row_height} {
      lappend problems "$name is off the site and row grid at ([$box xMin], [$box yMin])"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $problems]} {
    utl::error FLW 105 "illegal macro placement:\n[join $problems \n]"
  }
  utl::info FLW 106 "[llength $macros] macros placed legally"
}

# Cells on a path's data part, from its startpoint to its endpoint.
proc path_depth {path_end} {
  set start [get_property $path_end startpoint]
  set pins [lreverse [[$path_end path] pins]]
  set index [lsearch -exact $pins $start]
  set depth 0
  foreach pin [lrange $pins [expr {$index + 1}] end] {
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {[get_property $start direction] eq "input" && ![sta::Pin_is_top_level_port $start]} {
    incr depth -1
  }
  return $depth
}

# Setup at the slow corner and hold at both, with the worst paths.
proc report_stage_timing {stage} {
  global report_dir slow_corner corners
  set file $report_dir/${stage}_timing.rpt
  report_checks -path_delay max -scenes $slow_corner -group_path_count 20 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set summary [open $report_dir/${stage}_summary.rpt w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-18s setup worst slack %8.3f ns  TNS %10.3f ns  hold worst slack %8.3f ns  TNS %10.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts $summary "\nworst setup paths at $slow_corner"
  puts $summary [format "%8s %5s  %-50s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 20 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    puts $summary [format "%8.3f %5d  %-50s %s" [expr {[$path_end slack] * 1e9}] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $summary
  puts [exec cat $report_dir/${stage}_summary.rpt]
}

# Every supply pin of every instance on a supply net.
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $open]} {
    utl::error FLW 107 "[llength $open] supply pins on no supply net: [lrange $open 0 9]"
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# Buffers, inverters, ties and hold delay cells that placement and repair add
# belong to no fence, so each joins the fence that holds most of the cells it
# connects to.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set adopted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|tie|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      # Port buffers stay beside their pins, outside any fence.
      set on_port 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
          set on_port 1
        }
      }
      if {$on_port} {
        continue
      }
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer ne $inst} {
            dict incr votes [$peer getGroup]
          }
        }
      }
      set best NULL
      set most 0
      dict for {group count} $votes {
        if {$count > $most} {
          set best $group
          set most $count
        }
      }
      if {$best ne "NULL" && 2 * $most > [tcl::mathop::+ {*}[dict values $votes]]} {
        $best addInst $inst
        incr adopted
        set changed 1
      }
    }
  }
  utl::info FLW 140 "$adopted buffers, inverters and ties joined their fences"
}

# The global router takes no long detour around a macro, and routes a net
# straight over it instead, where the SRAMs leave no capacity below Metal5.
# A net with a driver on one side of a wall (a row of macros, passable only
# east of it) and loads on the other side therefore gets a buffer at the
# mouth of the passage on the driver's side, which drives those loads. A
# buffer whose mouth lies in a fence joins it. The clock tree's nets get the
# same treatment after the tree is built, with a type of CLOCK.
proc buffer_wall_crossings {roles {type SIGNAL} {cell sg13g2_buf_4}} {
  global macros macro_halo
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set buffer_width [[[ord::get_db] findMaster $cell] getWidth]
  set boxes [lmap role $roles {[find_macro {*}[dict get $macros $role]] getBBox}]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
  set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
  set first_x [expr {[$core xMin] + (($right + $halo_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
  set below_y [expr {[$core yMin] + (($bottom - $halo_y - [$core yMin]) / $row_height - 1) * $row_height}]
  set above_y [expr {[$core yMin] + (($top + $halo_y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set slots [dict create below 0 above 0]
  set per_row [expr {([$core xMax] - $first_x) / ($buffer_width + $site_width)}]
  set fences {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      lappend fences $group [lindex [[$group getRegion] getBoundaries] 0]
    }
  }
  set prefix [lindex $roles 0][expr {$type eq "SIGNAL" ? "" : "_[string tolower $type]"}]_crossing
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne $type || [llength [$net getITerms]] > 40 || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    if {$x >= $right} {
      continue
    }
    set side [expr {$y < $bottom ? "below" : ($y > $top ? "above" : "")}]
    if {$side eq ""} {
      continue
    }
    set across {}
    foreach load $loads {
      lassign [$load getAvgXY] - load_x load_y
      if {$load_x < $right && (($side eq "below" && $load_y > $top) || ($side eq "above" && $load_y < $bottom))} {
        lappend across [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {![llength $across]} {
      continue
    }
    set slot [dict get $slots $side]
    dict incr slots $side
    set slot_x [expr {$first_x + ($slot % $per_row) * ($buffer_width + $site_width)}]
    set step [expr {($slot / $per_row) * $row_height}]
    set slot_y [expr {$side eq "below" ? $below_y - $step : $above_y + $step}]
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $across \
      -location [list [expr {$slot_x / double($units)}] [expr {$slot_y / double($units)}]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    incr count
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]]} {
      continue
    }
    lappend added $inst
    lassign [$inst getLocation] x y
    foreach {group box} $fences {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
  utl::info FLW 142 "$count nets cross [join $roles {, }] through buffers at the passage"
  return $added
}
