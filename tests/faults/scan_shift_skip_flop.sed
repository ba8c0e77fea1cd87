# deliberate test bug: in chain 2 of bpc_quad, window_word[88] takes its scan input from window_word[120], so window_word[87] drops out and the chain is one flop short
# sed -f tests/faults/scan_shift_skip_flop.sed build/scan_scratch/sim/bpc_quad/bpc_quad.v > build/scan_scratch/fault/bpc_quad.v
1i // deliberate test bug: window_word[88] skips window_word[87] on its chain
/g_beam\[2\]\.u_window\.window_word\[88\]\$_DFF_PN0_ /,/\.SCE(/s/\.SCD(\\g_beam\[2\]\.u_window\.window_word\[87\] )/.SCD(\\g_beam[2].u_window.window_word[120] )/
