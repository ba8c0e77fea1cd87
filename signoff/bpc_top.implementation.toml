# bpc_top: files and settings that follow the implementation, shared by both speed grades
design = "design.json"
patience = 4

[files]
synth = "build/bpc_top/synth.v"
odb = "build/bpc_top/final.odb"
gds = "build/bpc_top/final.gds"


# standard cells from the kit's own Liberty (revision 0.1.4), which the flow
# and the flat timing read too. signoff's default for this kit is the copy in
# the ORFS platform (revision 0.1.3), whose single pin capacitances and
# tables read about 0.17 ns kinder on a 7 ns path at the slow corner, so the
# partition's own sign-off was kinder than flat timing (run F2).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "bpc_quad"
lef = "build/bpc_quad/views/bpc_quad.lef"
gds = "build/bpc_quad/final.gds"
lib = { slow = "build/bpc_quad/views/bpc_quad_slow_1p08V_125C.lib", typical = "build/bpc_quad/views/bpc_quad_typ_1p20V_25C.lib", fast = "build/bpc_quad/views/bpc_quad_fast_1p32V_m40C.lib" }
# the partition's own sign-off at the same grade, whose power the top takes
report = "build/signoff/$partition_run/report.json"

# port budgets the specification leaves to the project: scan ports, and every port in shift
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "rst_n", "pos_rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["hub_in_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["hub_out_*"]
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["pos_in_*"]
modes = ["shift"]
input_ns = [0.0, 12.5]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at once and released through a two-flop synchronizer in each clock domain that it resets"

[[crossing]]
scheme = "reset"
from = ["pos_rst_n"]
modes = ["func"]
reason = "position reset pin, synchronized into each clock domain that it resets or gates"

[[crossing]]
scheme = "other"
from = ["rst_n", "pos_rst_n"]
modes = ["shift"]
reason = "in scan mode each synchronized reset follows its pin, so that test controls every register's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_position_capture.position_toggle"]
reason = "the sample toggle flips once per position sample and enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_position_capture.position_held", "u_position_capture.time_held"]
reason = "the holding register changes only with the toggle; the sample time register loads its stamp on the synchronized toggle's edge, at least two core cycles later, and the sample register its position one cycle after that"

# the project's own checks, each planted with a fault it must catch
[[fault]]
name = "restricted_library_admits_and4"
build = "cp tests/faults/approved_admits_and4.txt lib/approved_cells.txt.fault && sed -i 's|../../lib/approved_cells.txt|approved_cells.txt.orig|' lib/approved_cells.txt.fault && cp lib/approved_cells.txt lib/approved_cells.txt.orig && cp lib/approved_cells.txt.fault lib/approved_cells.txt"
command = "python3 scripts/restricted_lib.py build/lib_fault"
says = "four-series cell is APPROVED"

[[fault]]
name = "census_buf16_on_data_net"
build = "cp tests/faults/buf16_data_net.v build/bpc_top/synth.v"
command = "python3 scripts/census.py -o build/census_fault.rpt --top bpc_top build/bpc_top/synth.v"
says = "not a clock net"
