# Extraction of a routed database at each corner, in a session of its own
source flow/lib/common.tcl
source flow/lib/parasitics.tcl

read_db $build_dir/$::env(EXTRACT_SOURCE).odb
read_timing_views
set_parasitics
write_extracted_parasitics $build_dir/$::env(EXTRACT_BASE)
