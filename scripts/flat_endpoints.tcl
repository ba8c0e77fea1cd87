# Full recovery and setup paths into named flat endpoints, after the flat timing session
source scripts/flat_timing.tcl

set handle [open $::env(FLAT_ENDPOINT_REPORT) w]
foreach register $::env(FLAT_ENDPOINTS) {
  set pattern [string map {[ \\[ ] \\]} $register]
  set pins [concat [get_pins -quiet $pattern/RESET_B] [get_pins -quiet $pattern/D]]
  if {[llength $pins] == 0} {
    puts $handle "FAIL: no pin of $register"
    continue
  }
  puts $handle "== $register"
  puts $handle [captured [list report_checks -to $pins -path_delay max -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 3 -unique_paths_to_endpoint -no_line_splits]]
}
close $handle
