# bpc_quad after the beam_off ECO: files and settings that follow the implementation, shared by both speed grades
design = "build/beam_off/root/designs/bpc_quad.json"

[files]
synth = "build/beam_off/root/build/bpc_quad/synth.v"
odb = "build/beam_off/root/build/bpc_quad/final.odb"
gds = "build/beam_off/root/build/bpc_quad/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# port budgets of the partition, from the top's side measured in the flat
# timing of release 1.1 (run F1). The maximum budgets of phase_in, stripe_seg
# and rst_n are corrected to that side, as in the patched
# constraints/bpc_quad.func.sdc.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["pix_in_*"]
input_ns = [-0.2, 4.0]

[[timing.port]]
name = ["cfg_*"]
input_ns = [-0.2, 3.0]

[[timing.port]]
name = ["pix_out_*"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["phase_in*"]
input_ns = [-0.1, 1.55]

[[timing.port]]
name = ["stripe_seg*"]
input_ns = [0.0, 3.25]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.2, 2.85]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no test-only reset or clock path, since the top multiplexes the resets it sends"

[[allow]]
what = "unread_input"
names = ["cfg_data[48]", "cfg_data[49]", "cfg_data[50]", "cfg_data[51]", "cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]",
         "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "at TAPS 3 a coefficient word is 48 bits and a delay word 32, so the partition reads cfg_data[47:0]; the bus keeps the 64 bits that the interface gives it, since the top's front end broadcasts one 64-bit payload"

# the ECO's own targets
[frozen]
start = "build/bpc_quad/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the beam_off ECO adds its cells to release 1.1's final partition and moves no cell of it"

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
