# Views of a hardened level: abstract LEF, Liberty at one corner, or the check of both
source flow/lib/common.tcl

set view $::env(VIEW)
set view_dir $build_dir/views
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
file mkdir $view_dir

read_db $::env(VIEW_SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Antenna areas of every pin in a LEF file, by macro, pin and kind (GATE or
# DIFF). A pin given on several layers keeps its largest area.
proc lef_antenna_areas {file} {
  set areas {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    regexp {^\s*MACRO\s+(\S+)} $line -> macro
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*ANTENNAMODEL\s+(\S+)} $line -> model] && $model ne "OXIDE1"} {
      utl::error FLW 223 "$file: antenna model $model of $macro/$pin is not the kit's OXIDE1"
    }
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      set key [list $macro $pin $kind]
      if {![dict exists $areas $key] || $value > [dict get $areas $key]} {
        dict set areas $key $value
      }
    }
  }
  close $handle
  return $areas
}

# Gate and diffusion area behind each signal pin of the level: the gate
# area of the cell and SRAM inputs on the pin's net, and the diffusion of
# its drivers and antenna diodes. A diode counts only where the net stays
# on the pin's layer and below, since the top's wire meets the pin on that
# layer and a diode that only a higher metal joins is not yet connected.
proc pin_antenna_areas {block cell_areas} {
  set wire_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set net [$bterm getNet]
    set gate 0.0
    set drivers 0.0
    set diodes 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if {[$iterm getIoType] eq "INPUT" && [dict exists $cell_areas [list {*}$key GATE]]} {
        set gate [expr {$gate + [dict get $cell_areas [list {*}$key GATE]]}]
      }
      if {[dict exists $cell_areas [list {*}$key DIFF]]} {
        set diff [dict get $cell_areas [list {*}$key DIFF]]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          set diodes [expr {$diodes + $diff}]
        } else {
          set drivers [expr {$drivers + $diff}]
        }
      }
    }

    # highest routing layer of the net
    set highest 0
    if {[$net getWire] ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set reached NULL
        if {$opcode in $wire_opcodes} {
          set reached [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set reached [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
          set reached [[$decoder getVia] getTopLayer]
        }
        if {$reached ne "NULL" && [$reached getRoutingLevel] > $highest} {
          set highest [$reached getRoutingLevel]
        }
      }
    }
    if {$highest > [$layer getRoutingLevel]} {
      set diodes 0.0
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [$layer getName] $gate [expr {$drivers + $diodes}]]
  }
  return $pins
}

# The cells' and SRAMs' own LEF text gives their pins' antenna areas, since
# odb's getters for them fill a C++ vector that Tcl cannot pass.
set cell_antenna_areas [lef_antenna_areas $lib_dir/sg13g2_bpc_stdcell.lef]
foreach master $macro_masters {
  set cell_antenna_areas [dict merge $cell_antenna_areas \
    [lef_antenna_areas [library_view $lib_dir lef $master]]]
}
if {[info exists partition_lef]} {
  set cell_antenna_areas [dict merge $cell_antenna_areas [lef_antenna_areas $partition_lef]]
}

# abstract LEF
# The supply pins are the TopMetal1 straps that pdngen made pins of, and
# write_abstract_lef keeps them as they are. Every layer that the partition
# uses is blocked whole, so that the top routes no wire over it and the
# abstract stays the same through the partition's ECOs.
if {$view eq "lef"} {
  write_abstract_lef $view_dir/$design.lef.shapes
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.tmp

  # TopMetal1 keeps its own shapes, since the top's straps of the same nets
  # run over the partition's own.
  set pattern {(\n\s*LAYER TopMetal1 ;\n(?:\s*RECT[^\n]*\n)+)}
  set handle [open $view_dir/$design.lef.shapes]
  set shapes [read $handle]
  close $handle
  set handle [open $view_dir/$design.lef.tmp]
  set bloated [read $handle]
  close $handle
  set shapes_obs [string first "\n  OBS" $shapes]
  set bloated_obs [string first "\n  OBS" $bloated]
  if {$shapes_obs < 0 || $bloated_obs < 0 ||
      ![regexp $pattern [string range $shapes $shapes_obs end] -> top_metal]} {
    utl::error FLW 220 "the abstract has no TopMetal1 obstructions to keep"
  }
  set tail [string range $bloated $bloated_obs end]
  if {[regsub $pattern $tail [string map {\\ \\\\ & \\&} $top_metal] tail] != 1} {
    utl::error FLW 221 "the bloated abstract has no single TopMetal1 obstruction"
  }
  set bloated [string range $bloated 0 [expr {$bloated_obs - 1}]]$tail

  # pin antenna areas
  # Without them the top's antenna check and repair see no gate behind an
  # input and no driver behind an output. The areas go on the pin's own
  # layer, as the SRAMs give theirs.
  set pin_areas [pin_antenna_areas $block $cell_antenna_areas]
  set lines {}
  set annotated 0
  foreach line [split $bloated "\n"] {
    lappend lines $line
    regexp {^  PIN (\S+)$} $line -> pin
    if {[regexp {^    USE SIGNAL ;$} $line] && [dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] direction layer gate diff
      if {$direction eq "OUTPUT" || $diff > 0} {
        lappend lines [format "    ANTENNADIFFAREA %.5f LAYER %s ;" $diff $layer]
      }
      if {$direction ne "OUTPUT" || $gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.5f LAYER %s ;" $gate $layer]
      }
      incr annotated
    }
  }
  if {$annotated != [dict size $pin_areas]} {
    utl::error FLW 222 "antenna areas went on $annotated of the [dict size $pin_areas] signal pins"
  }
  set bloated [join $lines "\n"]
  set handle [open $view_dir/$design.lef.tmp w]
  puts -nonewline $handle $bloated
  close $handle
  file delete $view_dir/$design.lef.shapes
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

# Liberty at one corner
if {$view in $view_corners} {

  # With several corners loaded, write_timing_model gives every view the
  # slow corner's clock-to-output, so each corner has a session of its own.
  define_corners $view
  read_liberty $lib_dir/sg13g2_bpc_$view.lib
  foreach master $macro_masters {
    read_liberty [library_view $lib_dir lib_$view $master]
  }
  if {[info exists partition_libs]} {
    read_liberty [dict get $partition_libs $view]
  }

  # constraints without driving cells
  # write_timing_model would count the clock port's driving cell into every
  # arc, so the views come from a copy of the functional SDC without
  # set_driving_cell. The top gives the pins its own drivers.
  set handle [open $sdc_func]
  set lines [split [read $handle] "\n"]
  close $handle
  set view_sdc $view_dir/$design.$view.sdc
  set handle [open $view_sdc w]
  foreach line $lines {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $handle $line
    }
  }
  close $handle
  # parasitics
  # A routed partition gives its extracted parasitics, a placed one only
  # estimates. They are loaded ahead of the constraints, whose port budgets
  # count from the register nearest the mean clock arrival, chosen as the
  # constraints are read.
  # The final stage writes a copy of the extraction per corner, scaled as
  # sign-off scales it (flow/lib/parasitics.tcl); the view reads the
  # corner's copy where there is one, and the nominal extraction otherwise.
  if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    set ::clock_tree_built 1
    set spef [file rootname $::env(VIEW_SPEF)].$view.spef
    if {![file exists $spef]} {
      set spef $::env(VIEW_SPEF)
    }
    puts "view parasitics: $spef"
    read_spef $spef
  } else {
    set_parasitics
    estimate_parasitics -placement
  }
  read_constraints $view_sdc

  # mean clock arrival of the level's registers
  # The top feeds each partition's clock pin this far ahead of its own
  # registers, which the partition's port budgets take as clocked with the
  # partition's mean register. The Liberty model gives only the earliest
  # and the latest clock sink (min and max_clock_tree_path), so the mean
  # goes into the view as a comment. Late arrival at the slow and typical
  # corners, early at the fast one, as the clock checks take them.
  set side [expr {[string match fast_* $view] ? "arrival_min_rise" : "arrival_max_rise"}]
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin $side]
    if {$time ne "" && $time ne "INF" && $time ne "-INF"} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 404 "no register clock arrival at $view"
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set model $view_dir/${design}_$view.lib
  write_timing_model -library_name ${design}_$view -cell_name $design $model.tmp

  # supply pins
  # write_timing_model writes VDD and VSS as plain inputs, which a netlist
  # would then have to drive, so they become supply pins of the library's
  # voltages.
  set handle [open $model.tmp]
  set liberty [read $handle]
  close $handle
  regexp {nom_voltage\s*:\s*([\d.]+)} $liberty -> voltage
  set replaced 0
  foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0] {
    incr replaced [regsub "pin\\(\"$net\"\\) \\{\[^\}\]*\\}" $liberty \
      "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }" liberty]
    regsub {(\n  nom_process)} $liberty "\n  voltage_map($net, $level);\\1" liberty
  }
  if {$replaced != 2} {
    utl::error FLW 401 "$model: found $replaced of the supply pins VDD and VSS"
  }
  if {[regsub {(\n\s*nom_process)} $liberty [format "\n  /* mean_register_clock_arrival : %.4f ns over %d registers */\\1" \
        $mean_arrival [llength $arrivals]] liberty] != 1} {
    utl::error FLW 405 "$model: no nom_process line to put the mean clock arrival before"
  }
  set handle [open $model.tmp w]
  puts -nonewline $handle $liberty
  close $handle
  file rename -force $model.tmp $model
  exit
}

if {$view ne "check"} {
  utl::error FLW 402 "unknown view '$view'"
}

# read-back check of the abstract
set problems {}
set report [open $view_dir/check.rpt w]
read_lef $view_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  utl::error FLW 403 "$view_dir/$design.lef holds no macro $design"
}

# outline against the placed level
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "the abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy] dbu"
}

# signal pins, each on the layer and at the place of its placed pin
set signal_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $name
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "pin $name is missing from the abstract"
    continue
  }
  set placed [[lindex [$bterm getBPins] 0] getBBox]
  set found 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == [$placed xMin] && [$box yMin] == [$placed yMin] &&
          [$box xMax] == [$placed xMax] && [$box yMax] == [$placed yMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend problems "pin $name is not where the placed level has it"
  }
}
set abstract_signals [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]
if {[llength $abstract_signals] != [llength $signal_pins]} {
  lappend problems "the abstract has [llength $abstract_signals] signal pins, the placed level [llength $signal_pins]"
}
puts $report [format "%-18s %4d" "signal pins" [llength $abstract_signals]]

# antenna areas, as the placed level gives them
set written [lef_antenna_areas $view_dir/$design.lef]
set gate_pins 0
set diff_pins 0
dict for {pin entry} [pin_antenna_areas $block $cell_antenna_areas] {
  lassign $entry direction layer gate diff
  foreach {kind wanted needed} [list GATE $gate [expr {$direction ne "OUTPUT"}] DIFF $diff [expr {$direction eq "OUTPUT"}]] {
    set key [list $design $pin $kind]
    if {![dict exists $written $key]} {
      if {$needed || $wanted > 0} {
        lappend problems "pin $pin has no ANTENNA${kind}AREA"
      }
      continue
    }
    if {abs([dict get $written $key] - $wanted) > 1e-4} {
      lappend problems "pin $pin has ANTENNA${kind}AREA [dict get $written $key], the placed level [format %.5f $wanted]"
    }
    incr [expr {$kind eq "GATE" ? "gate_pins" : "diff_pins"}]
  }
  set mterm [$master findMTerm $pin]
  if {$direction ne "OUTPUT" && $mterm ne "NULL" && ![$mterm hasDefaultAntennaModel]} {
    lappend problems "read_lef gave pin $pin no gate area"
  }
}
puts $report [format "%-18s %4d pins with gate area, %4d with diffusion area" antenna $gate_pins $diff_pins]

# supply pins, as the TopMetal1 straps of the placed level
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend problems "supply pin $net is missing or not of use $type"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
  set placed 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr placed
      }
    }
  }
  if {$straps == 0 || $straps != $placed} {
    lappend problems "$net has $straps TopMetal1 shapes in the abstract and $placed on the placed level"
  }
  puts $report [format "%-18s %4d straps on TopMetal1" $net $straps]
}

# Liberty at each corner
set clock_to_output {}
foreach corner $view_corners {
  set file $view_dir/${design}_$corner.lib
  read_liberty $file
  if {![llength [get_lib_cells -quiet ${design}_$corner/$design]]} {
    utl::error FLW 404 "$file holds no cell $design"
  }
  set handle [open $file]
  set liberty [read $handle]
  close $handle
  set ports [regexp -all -inline {\n\s+pin\("([^"]+)"\)} $liberty]
  set ports [lsort [lmap {-> name} $ports {set name}]]
  if {$ports ne [lsort $signal_pins]} {
    lappend problems "$file: its [llength $ports] pins differ from the placed level's signal pins"
  }
  if {[regexp -all {pg_pin\("(VDD|VSS)"\)} $liberty] != 2} {
    lappend problems "$file: VDD and VSS are not both supply pins"
  }
  set setup [regexp -all {timing_type : setup_rising;} $liberty]
  set hold [regexp -all {timing_type : hold_rising;} $liberty]
  set launch [regexp -all {timing_type : rising_edge;} $liberty]
  if {!$setup || !$hold || !$launch} {
    lappend problems "$file: $setup setup, $hold hold and $launch clock-to-output arcs"
  }

  # The first clock-to-output arc is the same pin's in every file, and its
  # delay at the lightest load must fall from the slow corner to the fast.
  if {![regexp {timing_type : rising_edge;\s*cell_rise\(template_\d+\) \{[^\}]*values\("([\d.]+)[,"]} $liberty -> delay]} {
    lappend problems "$file: no clock-to-output table"
    set delay 0
  }
  lappend clock_to_output $delay
  puts $report [format "%-18s %4d setup, %4d hold, %3d clock-to-output arcs, first %.3f ns" \
    $corner $setup $hold $launch $delay]
}
lassign $clock_to_output slow typical fast
if {!($fast < $typical && $typical < $slow)} {
  lappend problems "the first clock-to-output arc is $slow, $typical and $fast ns at slow, typical and fast"
}

foreach problem $problems {
  puts $report "FAIL $problem"
}
puts $report [expr {[llength $problems] ? "views FAIL" : "views PASS"}]
close $report
puts [exec cat $view_dir/check.rpt]
if {[llength $problems]} {
  utl::error FLW 405 "[llength $problems] problems with the views of $design"
}
