# bpc_quad: files and settings that follow the implementation, shared by both speed grades
design = "designs/bpc_quad.json"

[files]
synth = "build/bpc_quad/synth.v"
odb = "build/bpc_quad/final.odb"
gds = "build/bpc_quad/final.gds"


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

# port budgets of the partition, from the top's side measured in flat timing
# (see constraints/bpc_quad.func.sdc)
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
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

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
