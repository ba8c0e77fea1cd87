# deliberate test bug: the output-enable flop of bpc_quad's timebase loses its reset, so hub_out_valid is unknown until the flag loads a 1
# sed -f tests/faults/four_state_enable_reset.sed build/bpc_quad/synth.v > build/four_state/fault/bpc_quad.v
1i // deliberate test bug: u_timebase.output_enable has RESET_B tied high
/u_timebase\.output_enable\$_DFF_PN0_/,/RESET_B/s/\.RESET_B(rst_n)/.RESET_B(1'b1)/
