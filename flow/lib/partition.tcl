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
