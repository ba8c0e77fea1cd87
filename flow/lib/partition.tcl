# Checks of a level that holds hardened partitions

# An output of the level that only a partition pin without timing arcs feeds
# has nothing to time until the partition's view gives that pin an arc (its
# scan outputs, before its chains are stitched). Such endpoints are dropped
# from check_setup's unconstrained list with a warning. Any other endpoint in
# the list stays, and a pin that gains an arc ends its own exception.
proc drop_untimed_partition_outputs {messages} {
  global partition
  set kept {}
  set dropped {}
  set endpoints {}
  set listing 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
      continue
    }
    set listing 0
    lappend kept $line
  }

  set remaining {}
  foreach name $endpoints {
    set port [get_ports -quiet $name]
    set untimed 0
    if {[llength $port] && [get_property $port direction] eq "output"} {
      set starts [get_fanin -to $port -startpoints_only -flat]
      set untimed [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {[get_property $start direction] ne "output" ||
            [get_property [get_cells -of_objects $start] ref_name] ne $partition} {
          set untimed 0
        }
      }
    }
    if {$untimed} {
      lappend dropped $name
    } else {
      lappend remaining $name
    }
  }

  if {[llength $dropped]} {
    utl::warn FLW 410 "[llength $dropped] outputs are fed only by $partition pins without timing arcs: [lrange $dropped 0 9]"
  }
  if {[llength $remaining]} {
    lappend kept "Warning: There are [llength $remaining] unconstrained endpoints."
    foreach name $remaining {
      lappend kept "  $name"
    }
  }
  return [string trim [join $kept "\n"]]
}

# In the top's own timing a partition's input is held only to the partition's
# model, which asks no more than its present paths need. Once the tree is
# built, each input is also held to its budget less the room that the
# partition's sign-off needs (partition_input_budgets), counted from the
# partition's mean register arrival, so that repair keeps the top's side
# there. The clock's arrival at the partition's clk pin is taken midway
# between early and late, as flat timing takes it: from the late arrival
# the bound was about 0.16 ns kinder than flat timing's room (run T13). The
# SDC itself carries no such bound. OpenSTA adds the clock's
# arrival at the partition's clk pin and takes off the uncertainty and the
# model's setup at the pin to a path delay's required time, so each pin's
# bound is first set, then measured, and set again less the difference.
proc hold_partition_inputs {} {
  global partition_input_budgets partition_budget_room partition_instances partition_libs slow_corner
  set handle [open [dict get $partition_libs $slow_corner]]
  set liberty [read $handle]
  close $handle
  if {![regexp {/\* mean_register_clock_arrival : ([\d.]+) ns} $liberty -> insertion]} {
    utl::error FLW 342 "[dict get $partition_libs $slow_corner] gives no mean register clock arrival"
  }
  set count 0
  foreach instance $partition_instances {
    set clock_pin [get_pins $instance/clk]
    set mean [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0 + $insertion}]
    dict for {pattern budget} $partition_input_budgets {
      set pins [get_pins $instance/$pattern]
      set target [expr {$mean + $budget - $partition_budget_room}]
      set_max_delay $target -to $pins
      # A new exception frees the path ends, so the times are read first.
      set bounds {}
      foreach end [find_timing_paths -to $pins -path_delay max -group_path_count [llength $pins] -endpoint_path_count 1] {
        lappend bounds [get_full_name [[$end vertex] pin]] [expr {2 * $target - [$end data_required_time] * 1e9}]
      }
      foreach {name bound} $bounds {
        set_max_delay $bound -to [get_pins $name]
        incr count
      }
    }
  }
  utl::info FLW 343 "$count partition inputs held to their budgets less $partition_budget_room ns"
}
