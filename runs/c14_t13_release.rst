Runs C14 and T13: release 2.1, the position reference in time
==============================================================

C14 (``bpc_quad``) and T13 (``bpc_top``) are the layout and sign-off of the
fix of run P1, on a working build of this machine (``build/`` empty at the
start), not a clean-checkout ``make signoff``. The flow files and RTL are
those of commit b808c6e: the RTL of dcd13ce, the top's ECO and flat timing
of b808c6e. Later commits change the cases' generator, records and documents.
The sign-off steps are the ones ``make signoff`` runs, started one by one as
each level's layout was ready, with the four ``signoff`` configurations and
the project's checks on the same build. All four ``signoff`` runs were
started after the last case change, so they judge the committed bench.

The partition
-------------

The partition's RTL and flow files are release 2.0's, and its stages repeat
C13 exactly: the synthesized netlist and the floorplan, spare, placement and
scan databases equal those of CI's independent build of the same commit byte
for byte, and the stage figures read as C13's, line for line (setup
-0.253 ns after the tree, the ECO rounds' extractions -1.075, -0.268 and
-0.016 ns, +0.111 ns of setup at 8.0 ns and +0.067 ns of hold at the fast
corner after the last round). Its sign-off figures equal C13's to the last
digit. A change of the top's RTL had started the partition again from
synthesis, because its make dependency took every ``rtl/`` path in
``designs/bpc_quad.json``, the bench's too. The dependency now reads the
design's own file list, and the restarted stages, whose outputs were equal,
were given back their dates.

The top
-------

The top was synthesized again (25,384 cells without buffers and ties) and
laid out on the partition's views. The predictor gained the advance's
multiplier and registers, so its worst placed paths were the new ones
(``reference_tracked`` to ``err`` and ``dif``, ``last_time`` to
``reference_advance``, +0.02 ns at placement, +0.120 ns after the tree,
+0.243 ns at global route, at 8.0 ns).

==========================  ===========================  ===========================
Stage (8.0 ns)              setup, slow (ns)             hold, fast (ns)
==========================  ===========================  ===========================
placement                   +0.022                       -0.326 (before repair)
clock tree                  +0.120                       +0.040
global route (overflow 0)   +0.160                       +0.003
route (extraction)          +0.111                       +0.018
ECO and final               +0.094                       +0.057
==========================  ===========================  ===========================

The ECO needed two more changes. First, the delay cells for the sample
gate's shift-mode hold: synthesis had merged the reset synchronizer's scan
multiplexer into an ``o21ai`` that drives ``gate_released[0]/D``, so the
ECO's first version, which looked for a multiplexer, stopped (FLW 188). The
cells now go on each input of that gate that the synchronizer's last flop
does not reach, found by fan-in (A1 and A2 here), and the functional leg
keeps only the five on the synchronizer's ``RESET_B``. Second, signoff's
``electrical`` failed on the settings clock gate's enable after the ECO's
reroute::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _62159_/Y 304.9 fF (at most 300)

The net crosses 1.57 mm of the south strip, and the reroute took it from
0.178 pF on the routed extraction to 0.305 pF. The ECO now repairs again on
the extraction after its reroute when it finds a capacitance violation, and
routes and extracts the changed nets once more (FLW 190); in T13 that round
buffered the net and signoff's ``electrical`` passes.

Sign-off
--------

All four configurations give SIGNOFF PASS, the partition with 29 checks and
the top with 31. Worst slack by corner, setup or recovery, and hold:

=======================  ==============================  ===============================  =========================
Configuration            setup slow / typ / fast (ns)    hold slow / typ / fast (ns)      C13 / T12, slow setup,
                                                                                          fast hold
=======================  ==============================  ===============================  =========================
``bpc_quad``             +0.618 / +2.127 / +2.884        +0.236 / +0.139 / +0.068         +0.618, +0.068
``bpc_quad_125``         +0.108 / +1.617 / +2.374        +0.236 / +0.139 / +0.068         +0.108, +0.068
``bpc_top``              +0.925 / +3.100 / +3.715        +0.158 / +0.108 / +0.057         +0.752, +0.070
``bpc_top_125``          +0.415 / +2.590 / +3.205        +0.158 / +0.108 / +0.057         +0.242, +0.070
=======================  ==============================  ===============================  =========================

The top's worst setup at both grades is now an accumulator's own carry path
(``g_group[3].g_beam[2].beam_acc[1]`` onwards), and the reset's recovery
into ``u_sample_sync.u_position_reset_sync.stages[0]``, T12's worst, has
+1.865 ns at 8.0 ns. Shift mode passes with +7.515 / +7.005 ns of setup at
the top and hold +0.052 ns at the fast corner. Setup is TNS 0 everywhere.

=================================  ========================  ========================
Figure                             C13, T12 (release 2.0)    C14, T13
=================================  ========================  ========================
placed cells, partition / top      25,867 / 30,872           25,867 / 33,520
hold-buffer share, partition       3.27%                     3.27%
hold-buffer share, top             2.82%                     2.98% (874 buffers)
IR drop, top 8.51 ns (VDD / VSS)   0.096% / 0.104%           0.122% / 0.088%
IR drop, top 8.0 ns                0.102% / 0.110%           0.134% / 0.093%
power, top 8.51 / 8.0 ns           158.75 / 168.45 mW        159.73 / 169.37 mW
=================================  ========================  ========================

The top gains 2,648 placed cells: the advance's Booth multiplier and its
registers in the predictor, the capture's time counter and stamp, and the
repair buffers around them. Power includes the partitions. The project's
checks all pass but flat timing: scan shift through the partition's five
chains and the top's 26 (chain 24, the longest, 537 flops; chain 25 on
``pos_clk`` 96), the four-state simulation (1,201 checks over 400 edges),
the census of both final netlists with and without supplies and of both
GDS, the hold share, the top's layout (channels and 564 and 576 feed
points), the partition's floorplan, the spares (134 in 9 groups per
partition, 142 in 6 at the top, tables unchanged) and the outline and pins
against release 1.2's record.

The race of the sample gate
---------------------------

Flat timing now times both legs of a position reset through the clear arcs
in functional mode, at both corners and both grades. The gate's leg runs
through the five delay cells on the synchronizer's ``RESET_B`` that the ECO
keeps for the shift mode's removal, and no longer through the five that
stood on ``gate_released[0]/D`` in release 2.0 (ten cells in series there,
about 8 ns at the slow corner by T12's 3.72 ns for five):

==============  ===========  ===========  ==================  ============
Corner, grade   gate leg,    toggle leg,  clocks, gate early  slack after
                latest (ns)  earliest     / first late (ns)   1.0 ns (ns)
                             (ns)
==============  ===========  ===========  ==================  ============
slow, 8.51 ns   4.087        1.730        3.223 / 3.651       +4.368
fast, 8.51 ns   1.682        0.647        1.348 / 1.536       +6.149
slow, 8.0 ns    4.087        1.730        3.223 / 3.651       +3.858
fast, 8.0 ns    1.682        0.647        1.348 / 1.536       +5.639
==============  ===========  ===========  ==================  ============

With ``FLAT_RACE_MARGIN=7.0`` the check fails, as it must::

   FAIL: the sample gate's leg is 0.361 ns late against the toggle's clear,
   after a margin of 7.00 ns, at fast_1p32V_m40C

Flat timing
-----------

=============================  ================  ================
Flat, both levels              8.51 ns           8.0 ns
=============================  ================  ================
setup and recovery, slow       +0.661            +0.151
setup and recovery, fast       +3.715            +3.205
hold and removal, slow         +0.158            +0.158
hold and removal, fast         +0.057            +0.057
shift, setup slow / hold fast  +7.515 / +0.052   +7.005 / +0.052
=============================  ================  ================

Setup at 8.0 ns is +0.151 ns (at least +0.10) and hold at the fast corner
+0.057 ns (at least +0.05), both met. The worst setup path is still inside
each partition (``u_timebase.lookup_time[14]`` to
``g_beam[0].u_window.tap_pixel[22]``), as in C13. The worst hold at the fast
corner is the top's scan link from ``g_group[2].g_beam[1].skew[24]`` to the
scan input of ``u_predictor.loop_rs_scaled[31]``; at the slow corner it is
the hub's output hold at ``hub_out_data[2]``.

The boundary at 8.0 ns against the partition's budgets (latest side at the
slow corner, earliest at the slow and fast corners):

==============  =========  ========  ======  ========================  ========  =================
Ports           latest,    max       room    earliest, slow / fast     min       room, slow / fast
                slow
==============  =========  ========  ======  ========================  ========  =================
``phase_in``    1.468      1.55      0.082   0.210 / 0.038             -0.1      0.310 / 0.138
``stripe_seg``  1.787      3.25      1.463   0.428 / 0.152             0.0       0.428 / 0.152
``rst_n``       1.889      2.5       0.611   0.906 / 0.307             0.0       0.906 / 0.307
``pix_in_*``    1.383      4.0       2.617   -0.138 / -0.062           -0.2      0.062 / 0.138
``cfg_*``       2.001      3.0       0.999   -0.076 / -0.043           -0.2      0.124 / 0.157
``pix_out_*``   2.359      4.0       1.641   0.266 / 0.086             0.0       0.266 / 0.086
``scan_in``     3.727      4.0       0.273   0.181 / 0.053             0.0       0.181 / 0.053
``scan_out``    3.941      4.2       0.259   0.565 / 0.327             0.0       0.565 / 0.327
==============  =========  ========  ======  ========================  ========  =================

Every minimum lies at or below both corners' earliest side, and every
maximum but ``phase_in`` keeps at least 0.15 ns of room.

The miss: room on ``phase_in``
------------------------------

Flat timing fails at both grades on one item of the project's own rule,
the 0.15 ns of room that each partition budget keeps over the top's side::

   FAIL: budgets without their room at slow_1p08V_125C: phase_in max room 0.082 ns, less than 0.15 ns

The top's side of ``phase_in`` reaches 1.468 ns at ``u_quad2/phase_in[20]``
against the 1.55 ns budget (release 2.0: 1.186 ns, room 0.364 ns). Timing
through the pin passes (+0.569 ns flat at 8.0 ns, +1.079 ns at 8.51 ns),
and so do the partition's and the top's own sign-off. The path is bit 20 of
beam 8's accumulator, launched 3.746 ns after the clock pin at the slow
corner: the north strip's leaf reaches it through three balance buffers,
and the flop and a ``buf_8`` beside the pin add 0.56 and 0.32 ns. The
earlier stages hold the partition inputs from the late clock arrival at the
partition's clk pin, which lies about 0.16 ns later than the midpoint that
flat timing uses, so the top's flow read +0.094 ns on this path while flat
timing read 0.068 ns short. The ECO's first attempt at the cause held the
inputs on the flat reference (FLW 192) and repaired again: 183 buffers and
179 resized cells later the flow read -0.218 ns against -0.221 ns on that
reference, and the path did not move. The second attempt holds the inputs on the flat
reference from the clock tree on (``flow/lib/partition.tcl``, committed after
b808c6e). It was run on a copy of T13's build from the tree to global route
only (run T14a): the worst partition input there read +0.046 ns on that
reference (``u_quad3/phase_in[20]``), and ``u_quad2/phase_in[20]`` arrived
at 4.412 ns against 4.640 ns in T13, at the slow corner. Its routed layout,
ECO and sign-off are not made yet, so the miss stands in
``signoff/pending``. A further attempt would launch the accumulator groups'
leaves early, as the reset's synchronizer already is.

What was not run
----------------

No clean-checkout ``make signoff`` of this commit was run, and no hand-off
set was written. The partition's ``signoff`` runs were made twice: first
while the top was laid out, before the last two parts of the ``lost_sample``
case were added, and again after the top's, on the committed bench; the
figures above are the second runs', which equal the first's.
