# Hand-off of a routed level: database, DEF, netlists, parasitics and pin order
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/clock_checks.tcl
source flow/lib/parasitics.tcl

# A make rule may name the last database of the level.
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set final_source $::env(FINAL_SOURCE)
}

read_db $build_dir/$final_source.odb
read_timing_views
set_parasitics

# database and DEF
# The DEF and the netlists come before extraction, which drops the router's
# patches from the database.
write_db $build_dir/final.odb.tmp
file rename -force $build_dir/final.odb.tmp $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# parasitics
# final.spef holds the nominal extraction; the timing below reads it scaled
# at each corner.
load_extracted_parasitics $build_dir/final
# Port budgets count from the register nearest the mean clock arrival, which
# is chosen as the constraints are read, so they are read once the
# parasitics are loaded.
set ::clock_tree_built 1
read_constraints $sdc_func
report_stage_timing final
report_clock_checks final

# pin order
# One line per signal pin, edge by edge, in order along the edge (west to
# east on the north and south edges, south to north on the others).
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    east [expr {[$die xMax] - $x}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {north south} ? $x : $y}]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  lappend pins [list $edge $along [$bterm getName] $layer $x $y]
}
set handle [open $build_dir/final.pins w]
puts $handle "# pin order of $design, written by flow/lib/final.tcl"
puts $handle [format "%-6s %-28s %-10s %10s %10s" edge pin layer x_um y_um]
foreach edge {north east south west} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin - - name layer x y
    puts $handle [format "%-6s %-28s %-10s %10.3f %10.3f" $edge $name $layer \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
close $handle
