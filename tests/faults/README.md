# Faults for the library and netlist checks

Every input here was written by hand for one of the checks to reject, and its
first line says 'deliberate test bug'. Each has a good twin that passes.
`bash tests/test_lib_census.sh` runs them all. To run one by hand, use the
commands below from the repository root.

| Case | Command | Expected |
| --- | --- | --- |
| (a) fault | `python3 scripts/census.py -o /tmp/a.txt tests/faults/nand4_instance.v` | exit 1, `netlist: bad is a sg13g2_nand4_1, not on the approved list (removed: four_series)` |
| (a) good | `python3 scripts/census.py -o /tmp/a.txt tests/faults/nand4_good.v` | exit 0 |
| (b) fault | `python3 scripts/census.py -o /tmp/b.txt tests/faults/buf16_data_net.v` | exit 1, `big (sg13g2_buf_16, clock-only) drives net d_buf, which is not a clock net` |
| (b) good | `python3 scripts/census.py -o /tmp/b.txt tests/faults/buf16_clock_net.v` | exit 0 (buf_16 behind a clock gate in bpc_quad, inv_16 on pos_clk) |
| (c) fault | `python3 scripts/restricted_lib.py --approved tests/faults/approved_admits_and4.txt /tmp/lib` | exit 1, `four-series cell is APPROVED by ...: sg13g2_and4_1: NMOS pull-down stack of 4` |
| (c) good | `python3 scripts/restricted_lib.py --check-only /tmp/lib` | exit 0 |
| (d) fault | `python3 scripts/census.py -o /tmp/d.txt tests/faults/unparseable.v` | exit 2, `unparseable.v:8: cannot parse` |
| GDS fault | `$PYTHON_EXE tests/faults/make_gds.py /tmp/g`, then `$PYTHON_EXE scripts/census.py -o /tmp/g.txt --gds /tmp/g/extra_buf16.gds tests/faults/buf16_clock_net.v` | exit 1, `3 x sg13g2_buf_16 under bpc_top, but the netlists have 1 on clock nets` |
| GDS good | the same with `/tmp/g/good.gds` | exit 0 |
| reset gate fault | `python3 scripts/check_reset_gate.py tests/faults/reset_gate_direct.v` | exit 1, `output stage sync1 ... reaches pin D of capture ... through logic` |
| reset gate good | `python3 scripts/check_reset_gate.py tests/faults/reset_gate_good.v` | exit 0 |
| four-state fault | `sed -f tests/faults/four_state_enable_reset.sed build/bpc_quad/synth.v > build/four_state/fault/bpc_quad.v`, then `bash scripts/four_state_sim.sh -o build/four_state/fault build/bpc_top/synth.v build/four_state/fault/bpc_quad.v` | exit 1, `hub_out_valid is x` at edges 1 to 16 |
| scan shift fault | `sed -f tests/faults/scan_shift_skip_flop.sed` on the partition's stitched netlist, then `bash scripts/scan_shift_sim.sh -n NETLIST bpc_quad` | exit 1, `FAIL chain 2 (clk): expected 474 flops, pattern seen after 473` |

The file `approved_admits_and4.txt` includes the committed list and overrides
one line, so it stays in step with `lib/approved_cells.txt`.
