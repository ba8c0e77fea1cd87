# check_macro_diodes on a level's database as built, then with the diodes
# of one block pin removed; the second must stop with FLW-0326
source flow/lib/common.tcl
source flow/lib/macro_diodes.tcl
set report_dir $::env(REPORT_DIR)

read_db $::env(LAYOUT)
read_timing_views
check_macro_diodes intact

set removed {}
foreach entry [macro_diode_pins $macro_diode_outputs] {
  lassign $entry pin net
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $antenna_diode} {
      lappend removed [[$other getInst] getName]
      odb::dbInst_destroy [$other getInst]
    }
  }
  break
}
puts "removed the diodes [join $removed {, }] of [diode_pin_name $pin]"
check_macro_diodes removed
