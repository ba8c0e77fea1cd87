T3: an ECO round on the routed top
==================================

Run T2 left the top with setup at -0.046 ns on the predictor's shared
increment, the position reset's hold and removal in the shift mode
(-1.70 ns), clock-pin slew of 187.6 ps on three settings registers, a clock
buffer with 16 loads, capacitance at input buffers, one antenna net and
three unbuffered scan inputs. ``make top-eco`` (``flow/bpc_top/eco.tcl``)
starts from the routed top and its extraction as sign-off scales it:

- the three leaf buffers of the settings clock go from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16``
- the sum clock's first buffer keeps 8 loads and a second buffer on the same
  input takes the other 8
- three delay cells stand ahead of each core-clock pin that ``pos_rst_n``
  reaches in the shift mode (the position-reset synchronizer's two stages
  and the sample gate's first register)
- repair of slew, capacitance (48, 38 and 22 fanout violations found; 94
  buffers, 29 resized), setup with a 0.3 ns margin and hold, with no buffer
  below ``sg13g2_buf_4``
- the whole top routed again (29,053 wires), antenna rounds and fill

Two earlier versions failed, and their logs are kept beside the build. The
first let repair use ``sg13g2_buf_1`` and read -2.580 ns (TNS -479.5 ns)
after its reroute, with fanout buffers of that size driving 320 fF on the
increment's nets. The second routed only the 487 nets of changed cells and
stopped in the detailed router on a kept wire (DRT-1010, a non-orthogonal
jog on Metal4 of ``net11648``).

======================================  ========================  ========================
Flow's reading (scaled extraction)      T2                        T3
======================================  ========================  ========================
setup, slow                             -0.249 ns, TNS -9.124     -0.338 ns, TNS -6.242
after repair, before the reroute                                  +0.326 ns
hold, slow / fast                       +0.087 / +0.029 ns        +0.133 / +0.047 ns
clock-pin slew, slow                    0.281 ns                  0.239 ns
router violations, antennas             0, 1                      0, 1
hold buffers                            2.33%                     2.39%
cells, no fill                          30,203                    30,927
======================================  ========================  ========================

The reroute cost 0.66 ns on the increment: the setup repair before it had
reached +0.326 ns. The larger buffers kept the new nets from the collapse
of the first version, but not from the longer routes.

Sign-off of T3
--------------

``signoff run signoff/bpc_top.toml -j 8 --record`` on T3 was stopped by a
restart of the machine about 50 minutes in, while the KLayout DRC deck was
still running. It wrote no ``report.json``, so no row of the top reached
``runs/signoff.csv``, and the report was lost with the build folder. The
figures below were read from the checks that had finished, before the stop.

======================================  ==============================  ==============================
Check                                   T2 (full run)                   T3 (stopped in DRC)
======================================  ==============================  ==============================
setup, func, slow                       -0.046 ns, 9 endpoints,         -0.118 ns, 18 endpoints,
                                        TNS -0.279                      TNS -1.001
removal, shift                          -1.703 ns at ``pos_rst_n``,     -0.076 fast, -0.046 typ at
                                        slow                            ``pos_rst_n``; -0.025 slow at
                                                                        ``rst_n`` (``u_reset_sync``)
hold, shift                             -1.556 ns, slow                 -0.001 ns, fast
clock-pin slew, typical                 187.6 ps (limit 150)            179.4 ps
slew / capacitance / fanout             16 / 26 / 1 pins                0 / 1 (309 fF, limit 300) / 0
port buffers                            ``scan_in[21:23]``              ``scan_in[21:23]``
antenna                                 1 net, ratio 405                1 net, ratio 250
LVS, IR drop, mutants                   pass                            pass
DRC                                     0                               not finished
======================================  ==============================  ==============================

The reroute cost the increment about 0.07 ns against T2 in sign-off. The
delay cells took the position reset's removal from -1.70 ns to within
0.08 ns, and the fast corner, where each delay cell gives about 0.3 ns
against 0.7 at the slow one, is now the worst. The core reset's first
synchronizer stage moved to -0.025 ns with the rerouted reset net. The
larger leaf buffers gained only 8 ps of clock slew, so the slew comes from
the leaf wires, not the drivers. The scan inputs were not in the round.

Flat timing (``scripts/flat_timing.sh``) on T3 and C4 reads setup
-0.355 ns inside each partition, -0.338 ns on the top's increment (sign-off
reads -0.118 ns there, a gap not yet traced), recovery -0.094 ns from the
top's reset synchronizer into ``u_quad1`` and hold -0.011 ns at the fast
corner inside each partition.
