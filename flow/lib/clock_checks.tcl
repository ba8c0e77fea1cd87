# Clock quality as sign-off judges it, in the flow's own session: every
# register near the mean clock arrival (every register is on a port path,
# through the scan enable) and the clock pins' slew.

# Sign-off's bars: registers on port paths within 3% of the period or
# 0.5 ns of the mean where there are macros, and a clock-pin slew of at most
# 150 ps at the typical corner. The flow loads the slow and the fast corner
# only, and the slow corner's slew is the larger, so the flow holds it there.
set port_skew_limit 0.5
set clock_slew_limit 0.150

# {pin arrival} of every register clock pin: late at the slow corner, early
# at the fast one (ns).
proc register_arrivals {corner} {
  global slow_corner
  set side [expr {$corner eq $slow_corner ? "late" : "early"}]
  set found {}
  foreach iterm [concat {*}[dict values [register_clock_pins]]] {
    set time [clock_arrival $iterm $side]
    if {$time eq "INF" || $time eq "-INF" || $time eq ""} {
      continue
    }
    lappend found [list $iterm $time]
  }
  return $found
}

# The registers further from the mean than the limit, at each corner, and
# the clock pins whose slew is over the limit at the slow corner, written to
# REPORT_DIR/STAGE_clock_checks.rpt. Returns {early late slow} iterm lists
# at the slow corner.
proc report_clock_checks {stage} {
  global report_dir corners slow_corner port_skew_limit clock_slew_limit
  set handle [open $report_dir/${stage}_clock_checks.rpt w]
  set early {}
  set late {}
  foreach corner $corners {
    set arrivals [register_arrivals $corner]
    if {![llength $arrivals]} {
      utl::error FLW 180 "no register clock arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
    set outside {}
    foreach entry $arrivals {
      lassign $entry iterm time
      set off [expr {$time - $mean}]
      if {abs($off) > $port_skew_limit} {
        lappend outside [list $iterm $off]
        if {$corner eq $slow_corner} {
          if {$off < 0} { lappend early $iterm } else { lappend late $iterm }
        }
      }
    }
    set worst 0.0
    foreach entry $arrivals {
      set worst [expr {max($worst, abs([lindex $entry 1] - $mean))}]
    }
    puts $handle [format "%-18s mean %.3f ns, worst %.3f ns off, %d of %d registers over %.2f ns" \
      $corner $mean $worst [llength $outside] [llength $arrivals] $port_skew_limit]
    foreach entry [lrange [lsort -real -decreasing -index 2 [lmap e $outside {list {*}$e [expr {abs([lindex $e 1])}]}]] 0 9] {
      puts $handle [format "    %-60s %+.3f" [[lindex $entry 0] getName] [lindex $entry 1]]
    }
  }
  set slow {}
  set worst 0.0
  foreach iterm [concat {*}[dict values [register_clock_pins]]] {
    set slew [get_property [timing_pin $iterm] slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit} {
      lappend slow [list $iterm $slew]
    }
  }
  puts $handle [format "%-18s clock-pin slew worst %.3f ns, %d pins over %.3f ns" $slow_corner $worst \
    [llength $slow] $clock_slew_limit]
  foreach entry [lrange [lsort -real -decreasing -index 1 $slow] 0 9] {
    lassign $entry iterm slew
    puts $handle [format "    %-60s %.3f  net %s" [$iterm getName] $slew [[$iterm getNet] getName]]
  }
  close $handle
  puts [exec cat $report_dir/${stage}_clock_checks.rpt]
  return [list $early $late [lmap entry $slow {lindex $entry 0}]]
}

# Registers whose late arrival at the slow corner lies further than the
# threshold from the mean, grouped by clock net: {net {iterms}}.
proc clock_outliers {threshold} {
  global slow_corner
  set arrivals [register_arrivals $slow_corner]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set groups [dict create]
  foreach entry $arrivals {
    lassign $entry iterm time
    if {abs($time - $mean) > $threshold} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  return [list $mean $groups]
}

# Mends what sign-off's clock checks would fail, before the wires are
# routed again: registers nearer than the margin to the skew limit hang, net
# by net, where their arrival comes to the mean, and each clock buffer that
# drives a register clock pin slower than the slew limit is made one size
# larger. Returns the number of edits.
proc mend_clock_outliers {stage {margin 0.1}} {
  global port_skew_limit clock_slew_limit slow_corner
  set edits 0
  lassign [clock_outliers [expr {$port_skew_limit - $margin}]] mean groups
  set index 0
  dict for {net iterms} $groups {
    set before [mean_arrival $iterms]
    incr edits [hang_clock_pins $iterms $mean ${stage}_skew_$index "" 8]
    utl::info FLW 181 [format "%s: %d registers at %.3f ns, mean %.3f ns, now %.3f ns" $net \
      [llength $iterms] $before $mean [mean_arrival $iterms]]
    incr index
  }
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers [dict create]
  foreach iterm [concat {*}[dict values [register_clock_pins]]] {
    set slew [get_property [timing_pin $iterm] slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $clock_slew_limit} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne ""} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      utl::info FLW 182 "$name: $master to [dict get $larger $master] for the clock slew"
      incr edits
    } else {
      utl::warn FLW 183 "$name ($master) drives a clock pin over [expr {$clock_slew_limit * 1000}] ps and has no larger size"
    }
  }
  retime_clock

  # A pin still over the limit sits at the end of a long wire, which a larger
  # driver does not mend: it hangs on a buffer of its own beside it, even at
  # a later arrival, as long as that stays inside the skew margin.
  set pending [dict create]
  foreach iterm [concat {*}[dict values [register_clock_pins]]] {
    set slew [get_property [timing_pin $iterm] slew_max]
    if {$slew ne "" && $slew ne "INF" && $slew > $clock_slew_limit} {
      dict lappend pending [[$iterm getNet] getName] $iterm
    }
  }
  set index 0
  dict for {net iterms} $pending {
    incr edits [hang_clock_pins $iterms $mean ${stage}_slew_$index "" 8 [expr {$port_skew_limit - $margin}]]
    utl::info FLW 184 [format "%s: %d registers hung beside their pins for the clock slew, now %.3f ns" $net \
      [llength $iterms] [mean_arrival $iterms]]
    incr index
  }
  retime_clock
  return $edits
}
