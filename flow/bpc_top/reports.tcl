# bpc_top reports: arrivals by clock, partition and port, own cells

# Clock pins of the flops of one clock.
proc clock_flops {clock} {
  set found {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend found $iterm
    }
  }
  return $found
}

# Clock pins of the registers that take or give a port's data.
proc port_register_pins {ports} {
  set cells {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {![sta::Pin_is_top_level_port $pin]} {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set found {}
  foreach name [dict keys $cells] {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"] {
      lappend found [sta::sta_to_db_pin $pin]
    }
  }
  return $found
}

proc spread {iterms side} {
  set arrivals [lmap iterm $iterms {clock_arrival $iterm $side}]
  return [list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}

# Insertion delay per clock, each partition pin against the top's flops that
# talk to it, and the port registers against their clock's mean.
proc report_top_clock {stage} {
  global report_dir corners position_clock_port clock_port
  set handle [open $report_dir/${stage}_top_clock.rpt w]
  set flops [dict create $clock_port [clock_flops $clock_port] $position_clock_port [clock_flops $position_clock_port]]
  puts $handle "insertion delay of the top's flops (ns), late at [lindex $corners 0], early at [lindex $corners 1]"
  puts $handle [format "%-8s %5s  %7s %7s %7s  %7s %7s %7s" clock flops min mean max min mean max]
  dict for {clock iterms} $flops {
    puts $handle [format "%-8s %5d  %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f" $clock [llength $iterms] \
      {*}[spread $iterms late] {*}[spread $iterms early]]
  }

  puts $handle "\npartition clock pins against the flops that feed or capture them (ns)"
  puts $handle [format "%-9s %5s  %7s %7s %7s %7s  %7s %7s %7s %7s" partition flops \
    pin flops offset planned pin flops offset planned]
  set slow_advance [partition_insertion_delay [lindex $corners 0]]
  set fast_advance [partition_insertion_delay [lindex $corners 1]]
  dict for {inst pins} [sram_clock_pins] {
    set pin [lindex $pins 0]
    if {[$pin getNet] eq "NULL"} {
      continue
    }
    set neighbours [sram_neighbours $inst]
    set slow [clock_arrival $pin late]
    set fast [clock_arrival $pin early]
    set slow_flops [mean_arrival $neighbours late]
    set fast_flops [mean_arrival $neighbours early]
    puts $handle [format "%-9s %5d  %7.3f %7.3f %7.3f %7.3f  %7.3f %7.3f %7.3f %7.3f" [$inst getName] \
      [llength $neighbours] $slow $slow_flops [expr {$slow - $slow_flops}] -$slow_advance \
      $fast $fast_flops [expr {$fast - $fast_flops}] -$fast_advance]
  }

  puts $handle "\nport registers against their clock's mean (ns)"
  puts $handle [format "%-10s %-8s %5s  %7s %7s %7s  %7s %7s %7s" ports clock flops \
    "min off" "mean" "max off" "min off" "mean" "max off"]
  foreach {ports clock} [list {hub_in_*} $clock_port {hub_out_*} $clock_port {pos_in_*} $position_clock_port] {
    set iterms [port_register_pins $ports]
    set line [format "%-10s %-8s %5d " $ports $clock [llength $iterms]]
    foreach side {late early} {
      lassign [spread $iterms $side] low - high
      set mean [mean_arrival [dict get $flops $clock] $side]
      append line [format " %7.3f %7.3f %7.3f " [expr {$low - $mean}] $mean [expr {$high - $mean}]]
    }
    puts $handle $line
  }
  close $handle
  puts [exec cat $report_dir/${stage}_top_clock.rpt]
}

# The top's own cells, by kind.
proc report_top_cells {stage} {
  global report_dir hold_buffer_cell antenna_diode
  set counts [dict create logic 0 flops 0 "clock buffers" 0 "hold buffers" 0 "antenna diodes" 0 ties 0 spares 0 fill 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
    } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr counts fill
    } elseif {$name eq $antenna_diode} {
      dict incr counts "antenna diodes"
    } elseif {$name eq $hold_buffer_cell} {
      dict incr counts "hold buffers"
    } elseif {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    } elseif {[regexp {^sg13g2_s?df} $name]} {
      dict incr counts flops
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name] && [[[$inst findITerm [expr {[string match *inv* $name] ? "Y" : "X"}]] getNet] getSigType] eq "CLOCK"} {
      dict incr counts "clock buffers"
    } else {
      dict incr counts logic
    }
  }
  set handle [open $report_dir/${stage}_cells.rpt w]
  set total 0
  dict for {kind count} $counts {
    puts $handle [format "%-16s %6d" $kind $count]
    if {$kind ne "fill"} {
      incr total $count
    }
  }
  puts $handle [format "%-16s %6d" "cells, no fill" $total]
  close $handle
  puts [exec cat $report_dir/${stage}_cells.rpt]
}
