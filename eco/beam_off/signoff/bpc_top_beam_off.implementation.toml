# bpc_top after the beam_off ECO: files and settings that follow the implementation, shared by both speed grades
design = "build/beam_off/root/design.json"
patience = 4

[files]
synth = "build/beam_off/root/build/bpc_top/synth.v"
odb = "build/beam_off/root/build/bpc_top/final.odb"
gds = "build/beam_off/root/build/bpc_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "bpc_quad"
lef = "build/beam_off/root/build/bpc_quad/views/bpc_quad.lef"
gds = "build/beam_off/root/build/bpc_quad/final.gds"
lib = { slow = "build/beam_off/root/build/bpc_quad/views/bpc_quad_slow_1p08V_125C.lib", typical = "build/beam_off/root/build/bpc_quad/views/bpc_quad_typ_1p20V_25C.lib", fast = "build/beam_off/root/build/bpc_quad/views/bpc_quad_fast_1p32V_m40C.lib" }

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
reason = "core reset pin, asserted at once and released through a two-flop synchronizer"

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
from = ["u_position_capture.position_held"]
reason = "the holding register changes only with the toggle, and the sample register loads it on the synchronized toggle's edge, at least three core cycles later"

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

# the ECO's own targets
# The top's layout stays release 1.1's. Its final database is the layout
# that signoff reads, so the frozen start is the DEF written beside it.
[frozen]
start = "build/bpc_top/final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the beam_off ECO changes only the partition, so no cell or wire of the top may change"

# signoff reads the start DEF with the flow platform's LEF, whose generated
# via rules for TopVia1 and TopVia2 are named viagen56 and viagen67. The
# layout was built on the kit's technology LEF, which names them
# viaTop1Array and viaTop2Array, and the DEF did not load (ODB-0167,
# ODB-0421). The kit's own LEFs read it.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
