# Views of a hardened level: abstract LEF, or Liberty at one corner
source flow/lib/common.tcl

set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set view_dir $build_dir/views
file mkdir $view_dir

read_db $source

# abstract LEF
# The supply pins are the TopMetal1 straps that pdngen made pins of, and
# write_abstract_lef keeps them as they are.
if {$view eq "lef"} {
  write_abstract_lef $view_dir/$design.lef.tmp
  file rename -force $view_dir/$design.lef.tmp $view_dir/$design.lef
  exit
}

# one corner alone
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each corner has a session of its own.
define_corners $view
read_liberty $lib_dir/sg13g2_bpc_$view.lib
foreach master $macro_masters {
  read_liberty [library_view $lib_dir lib_$view $master]
}

# constraints without driving cells
# write_timing_model would count the clock port's driving cell into every
# arc, so the views are written from a copy of the functional SDC without
# set_driving_cell. The top adds its own drivers.
set handle [open $sdc_func]
set lines [split [read $handle] "\n"]
close $handle
set view_sdc $view_dir/$design.views.$view.sdc
set handle [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle
read_constraints $view_sdc

# parasitics at placement
set_parasitics
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib.tmp
file rename -force $view_dir/${design}_$view.lib.tmp $view_dir/${design}_$view.lib
