Run F2: why paths inside a partition read worse in flat timing
==============================================================

In release 1.2 the paths that lie inside one partition read about 0.2 ns
worse in flat timing than in the partition's own sign-off at 8.0 ns. The
second worst flat path, ``u_fetch.whole_delay[11]`` to
``g_beam[1].u_window.tap_pixel[12]``, had +0.057 ns flat (run E6) and
+0.260 ns in ``bpc_quad_125_beam_off``. Both runs read the same netlist and
the same SPEF of the partition, and the clock paths inside the partition
agree to a few picoseconds, so neither CRPR nor the clock pin's model nor the
top's tree was the cause.

Cause
-----

The data path itself was slower flat, by 0.169 ns over 22 cells, and every
net's load read a little higher (``whole_delay[11]/Q`` 40.0 fF flat against
38.4 fF). The two runs read different Liberty files for the standard cells.
``scripts/flat_timing.tcl``, like the flow, reads the kit's own files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4).
signoff's default for ihp-sg13g2 is the copy in the ORFS platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). The two differ in
about 1,800 rows of their delay and transition tables, and 0.1.4 gives the
capacitance of about 200 input pins as rise and fall ranges, where 0.1.3 has
one value. A late path takes the top of each range.

F2 is flat timing of E6's layouts at 8.0 ns, slow corner, with the option
``--signoff-liberty`` that makes ``scripts/flat_timing.sh`` read the Liberty
files of the partition's sign-off run instead of the kit's::

   CORE_PERIOD=8.0 bash scripts/flat_timing.sh --signoff-liberty --corner slow_1p08V_125C \
     --out DIR SIGNOFF/bpc_top_125_beam_off SIGNOFF/bpc_quad_125_beam_off

=================================================  ============  =============  ===================
Path or figure                                     flat, kit's   flat, ORFS's   partition sign-off
                                                   (E6)          (F2)           (E6, ORFS's)
=================================================  ============  =============  ===================
``whole_delay[11]`` to ``tap_pixel[12]``, u_quad0  +0.057 ns     +0.260 ns      +0.260 ns
flat WNS (reset recovery into ``u_quad3``)         +0.056 ns     +0.150 ns
top's side of ``rst_n``                            2.849 ns      2.800 ns
=================================================  ============  =============  ===================

With the same Liberty on both sides the inside path reads the same flat as
in the partition's run, to 0.1 ps. The whole gap was the library.

Fix
---

The four sign-off configurations now name the kit's Liberty for each corner
(``[[corner]]`` with ``lib`` in ``signoff/bpc_quad.implementation.toml`` and
``signoff/bpc_top.implementation.toml``), so that sign-off, the flow and
flat timing all read revision 0.1.4. The partition's sign-off of an inside
path is then no kinder than flat. This costs the partition about 2.5% of
each path's delay at the slow corner in sign-off, which the flow already
saw, since it closed on the kit's files. The SRAMs keep the views that
signoff gives them.

On revision B's working build (runs C12 and T11) the worst path inside the
partition, ``u_timebase.lookup_time[16]`` to
``g_beam[0].u_window.tap_pixel[22]``, reads +0.073 ns flat and +0.0729 ns in
the partition's sign-off at 8.0 ns, a difference below 1 ps.
