# Library views named in the restricted library's manifest

proc manifest_entries {lib_dir} {
  set manifest $lib_dir/manifest.txt
  if {![file exists $manifest]} {
    error "$manifest is missing: run 'make lib' first"
  }
  set handle [open $manifest]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# The technology LEF, or a macro's view (lef, gds, verilog, lib_CORNER).
proc library_view {lib_dir kind {master ""}} {
  foreach line [manifest_entries $lib_dir] {
    if {$kind eq "tech_lef" && [lindex $line 0] eq "tech_lef"} {
      return [lindex $line 1]
    }
    if {[lindex $line 0] eq "macro" && [lindex $line 1] eq $master && [lindex $line 2] eq $kind} {
      return [lindex $line 3]
    }
  }
  error "no $kind view of '$master' in $lib_dir/manifest.txt"
}
