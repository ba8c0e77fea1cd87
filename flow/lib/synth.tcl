# Synthesis of one level to the restricted library
yosys -import

set level $::env(LEVEL)
set build_dir build/$level
set lib_dir build/lib
source flow/$level/setup.tcl
source flow/lib/views.tcl

# libraries
set cell_lib $lib_dir/sg13g2_bpc_slow_1p08V_125C.lib
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach master $macro_masters {
  read_liberty -overwrite -setattr liberty_cell -lib [library_view $lib_dir lib_slow_1p08V_125C $master]
}

# A hardened partition is the black-box cell of its own slow view.
if {[info exists partition]} {
  read_liberty -overwrite -setattr liberty_cell -lib [dict get $partition_libs slow_1p08V_125C]
}

# RTL
set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach {name value} $rtl_parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# kept hierarchy
foreach pattern $synth_keep_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# generic synthesis
# synth runs without its own ABC pass, so that the Booth products and the
# Kogge-Stone carry trees reach the timing-driven ABC call below as gates.
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# register names
# Each flop takes the name of the register bit it drives, which keeps the
# netlist comparable with the RTL.
yosys rename -wire
opt -purge

# flip-flops
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic
# The script maps for delay against the clock period and buffers long nets.
# The floorplan stage removes those buffers again, since repair_design buffers
# the placed nets better.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_2"
puts $constraints "set_load 0.02"
close $constraints
set period_ps [expr {round($clock_period * 1000)}]
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  -liberty $cell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D $period_ps
setundef -zero
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# checks
tee -o $build_dir/reports/synth_check.rpt check -mapped
check -assert -mapped
tee -o $build_dir/reports/synth_stat.rpt stat -top $design -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp

# cell count without buffers and ties
design -save mapped
setattr -mod -unset keep_hierarchy
flatten
tee -q -o $build_dir/reports/synth_stat_flat.rpt stat -liberty $cell_lib
design -load mapped
set counts [dict create]
set report [open $build_dir/reports/synth_stat_flat.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)\s*$} $line -> count cell]} {
    dict set counts $cell $count
  }
}
close $report
if {![dict size $counts]} {
  error "no cell lines found in $build_dir/reports/synth_stat_flat.rpt"
}
set handle [open $cell_lib]
set liberty [read $handle]
close $handle
set areas [dict create]
foreach {-> cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([\d.]+)} $liberty] {
  dict set areas $cell $area
}
set cells 0
set area 0.0
set buffers 0
set buffer_area 0.0
set macros 0
dict for {cell count} $counts {
  if {[string match RM_* $cell]} {
    incr macros $count
  } elseif {[regexp {^sg13g2_(buf_\d+|tiehi|tielo)$} $cell]} {
    incr buffers $count
    set buffer_area [expr {$buffer_area + $count * [dict get $areas $cell]}]
  } else {
    incr cells $count
    set area [expr {$area + $count * [dict get $areas $cell]}]
  }
}
set summary [open $build_dir/reports/synth_cells.rpt w]
puts $summary [format "%-34s %8d" "cells without buffers and ties" $cells]
puts $summary [format "%-34s %12.1f um2" "area without buffers and ties" $area]
puts $summary [format "%-34s %8d" "buffers and ties" $buffers]
puts $summary [format "%-34s %12.1f um2" "area of buffers and ties" $buffer_area]
puts $summary [format "%-34s %8d" "macros" $macros]
close $summary
log [exec cat $build_dir/reports/synth_cells.rpt]

file rename -force $build_dir/synth.v.tmp $build_dir/synth.v
