C16 and T18: diodes at the hardened blocks
==========================================

A clean-checkout build of commit b4e022c broke the kit's antenna rule on
the top's GDS at two nets, once the partition's metal and gates were counted
and a driver counted only from the metal that joins it to the gate::

   wire21624/A (net net387): 233 on Metal3, against 200
   wire21627/A (net net383): 233 on Metal3, against 200

Both gates are wire buffers that the top's ECO put on ``u_quad0/scan_out``
after the diode stage. The partition's output driver joins the top's wire
only through Metal4, so at Metal3 the buffer's gate had no protection, and
the router's check, which sees the partition as its LEF, found nothing.
The kit's own antenna deck passes such a gate, because it gives a gate its
diode wherever the whole net reaches one.

C16 (``bpc_quad``) and T18 (``bpc_top``) are working builds of main's flow
with the fix, from synthesis, in this checkout's ``build/``, on 15 cores.
C16 is routed, signed off at 8.0 ns but for ``record``, and clean on the
rule. T18 stopped at global route on setup, so the top's rule on its GDS
is not measured yet.

The fix
-------

``flow/lib/macro_diodes.tcl`` holds one rule for both levels: every SRAM
input, every partition input and every gate that a partition output drives
has a diode within 50 um. SRAM clock pins are left out, because the tree
builder crashed on a diode on an SRAM clock net (ODB-0047, then signal 11).

* The partition places its 1,048 SRAM diodes on free sites in the six
  nearest rows past each SRAM's halo and fixes them before global placement
  (``FLW-0332``). Added after global route instead, in the first runs of
  C16, they found no free site within reach for 81 inputs below the first
  row buffer, and holding them over cells there left two flops that
  legalization could not place.
* The diode stage after global route (``flow/lib/diodes.tcl``, now at both
  levels, with its own ``diodes.odb``) moves a diode that repair left on a
  buffer's input net to the pin's new net, adds the rest, and moves a diode
  that legalization pushed out of reach back to a free site. In C16 repair
  had put buffers ahead of 156 SRAM inputs, and 4 new diodes were needed::

     [INFO FLW-0330] 4 diodes added at block inputs and at gates that block outputs drive
     [INFO FLW-0333] 1 diodes moved back within reach after legalization
     block input pins 1050, gates driven by block outputs 0, farthest diode 45.9 um (reach 50 um)
     missing 0

* Every ECO placement (``place_changed_cells``) does the same for the cells
  that the round added, and every reroute and the top's route check stop the
  run when a diode is missing (``FLW-0326``).
* ``scripts/antenna_gds.sh`` runs the kit's antenna deck on a level's GDS
  with the diode flag off and each layer's ratio taken as zero where a
  diode or driver joins the gate through the layers up to that one. It
  fails on any gate over a limit, on a missing GDS, report or rule, and
  when the kit's deck no longer takes its edits. ``tests/test_antenna_gds.sh``
  (in CI) runs it on a gate under a 100 um2 Metal3 plate, with no diode
  (fails, ratio 514), a diode that Metal1 joins (passes) and one that only
  Metal4 joins (fails; the kit's deck passes it). ``make signoff`` runs it
  on both levels beside the other steps.
* ``tests/test_macro_diodes.sh bpc_quad`` on C16's ``diodes.odb``: the check
  passes as built and stops with ``FLW-0326`` when the diode of
  ``g_pair[0].u_row_buffer.u_sram/u_macro/A_DIN[16]`` is removed. It needs
  a built level, so CI does not run it.

The partition, C16
------------------

The routed partition first failed sign-off's electrical check at 8.0 ns:
the last ECO reroute left the delay table's ``A_DOUT[20]`` at 67.87 fF
against the SRAM's 64 fF. ``repair_design`` judges its own estimate and
left that net alone, so the last ECO round now reads the violators from the
extraction after its reroute, puts a ``buf_4`` beside each driver with all
its loads and routes the changed nets again. Sign-off's extraction then read
the row buffer's ``B_DOUT[18]`` at 64.04 fF, which the flow's own read just
under the limit, so the SRAM outputs count from 95% of it::

   [INFO FLW-0190] 3 capacitance violations after the reroute, SRAM outputs from 95% of their limit
   [INFO FLW-0192] u_fetch.u_delay_table/u_macro/A_DOUT[20]: 1 loads moved to capacitance_buffer_0
   [INFO FLW-0192] u_fetch.u_delay_table/u_macro/A_DOUT[21]: 1 loads moved to capacitance_buffer_1
   [INFO FLW-0192] g_pair[1].u_row_buffer.u_sram/u_macro/B_DOUT[18]: 1 loads moved to capacitance_buffer_2

Only the last ECO round ran again for these two changes, from C16's
``eco_round2.odb``. The partition's LEF is unchanged by them, and its three
Liberty views differ from those before them in the fifth digit.

``signoff run signoff/bpc_quad_125.toml`` and ``signoff/bpc_quad.toml``
(``-j 4``, without ``--record``) on the final partition passed every check
but ``record``, which compares the wire length with release
2.2's recorded 1.3987e+06 um (C16: 1.4387e+06 um, 2.9% more, with the
diodes and their wires)::

   PASS  antenna      1 of 1 items passed, 22 s
   PASS  electrical   19 of 19 items passed, 102 s
   PASS  drc          3 of 3 items passed, 568 s
   PASS  lvs          12 of 12 items passed, 187 s
   SIGNOFF FAIL bpc_quad_125 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bpc_quad (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=====================================  ===============  ===============
Figure                                 C14 (rel. 2.0)   C16
=====================================  ===============  ===============
SRAM diodes (``macro_diode_*``)        none             1,052
antenna rule on the GDS                not run          0 gates over a
                                                        limit
sign-off's antenna check               0 nets           0 nets
setup at 8.51 ns, slow                 +0.618 ns        +0.624 ns
setup at 8.0 ns, slow                  +0.108 ns        +0.114 ns
hold, fast                             +0.068 ns        +0.071 ns
shift setup, slow                      +27.80 ns        +27.60 ns
IR drop at 117.5 MHz, VDD / VSS        0.290 / 0.295%   0.486 / 0.215%
IR drop at 125 MHz, VDD / VSS          0.307 / 0.313%   0.516 / 0.228%
power at 8.51 / 8.0 ns                 35.42 / 37.57    35.62 / 37.79
                                       mW               mW
placed cells                           25,867           27,033
cell area                              375,550 um2      382,443 um2
=====================================  ===============  ===============

The rule on the GDS took 431 s at two threads and covered the SRAMs' own
metal and gates, and no gate of the partition is over a limit, on the
layout before and after the capacitance buffers.

The top, T18
------------

The top was built from synthesis on C16's views from before the
capacitance buffers. It stopped at the end of global route, where the flow
starts detailed routing only from setup of at least -0.05 ns::

   [ERROR FLW-0170] not ready for detailed routing: setup -0.100 ns at slow_1p08V_125C

The worst path is the advance's base row, from
``u_predictor.expected_time_negated[13]`` to ``advance_base[28]``, 36
levels, at 8.0 ns. Its launch flop, on the error register's gated clock,
sees the clock at 3.755 ns and its capture flop, on ``clk`` itself, at
3.331 ns, so the path loses 0.42 ns to the tree. Setup was +0.008 ns
after placement and +0.092 ns after the clock tree, and -0.640 ns on global
route's parasitics before repair. T17 had not been built from synthesis:
it reused T15's placement on C14's views. The diode stage, the
top's ECO with its diodes, and the rule on the top's GDS have not run on
T18, so the fault of commit b4e022c is fixed in the flow but not yet shown
on a routed top.

On T18's rejected global-route database, with placement estimates, the
paths from the error registers (``err``, ``dif``, ``rs``,
``expected_time_negated``, 98 flops below ``u_error_gate``) to
``advance_base`` read +0.37 ns, and the worst path into them, to ``dif``,
+0.51 ns. The error registers are clocked 0.42 ns after ``advance_base``
by their gate's own subtree. The next top, T19, clocked ``advance_base``
late instead, like its consumer, and passed global route
(``t19_c18_diodes.rst``).

The worst VDD drop moved to a cell beside the coefficient table's east end
(``coefficient_table_clock_crossing_86765``), still a third of the limit.
This was not looked into further.

Not run
-------

* Everything of the top after global route: its diodes, routing, ECO,
  sign-off, flat timing, and the rule on its GDS.
* A ``make signoff`` from a clean checkout of main.
