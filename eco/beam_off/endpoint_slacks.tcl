# Worst setup slack at the slow corner and worst hold slack at the fast one,
# endpoint by endpoint, of one database of the partition
source flow/lib/common.tcl
source flow/lib/parasitics.tcl

read_db $build_dir/$::env(SLACK_SOURCE).odb
read_timing_views
set_parasitics
read_extracted_parasitics $build_dir/$::env(SLACK_PARASITICS)
set ::clock_tree_built 1
read_constraints $sdc_func

set handle [open $::env(SLACK_REPORT) w]
puts $handle "# endpoint slacks of $::env(SLACK_SOURCE).odb, written by eco/beam_off/endpoint_slacks.tcl"
foreach {check corner} [list max $slow_corner min fast_1p32V_m40C] {
  foreach path_end [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $handle [format "%s %s %.4f" $check [get_full_name [get_property $path_end endpoint]] \
      [expr {[$path_end slack] * 1e9}]]
  }
}
close $handle
