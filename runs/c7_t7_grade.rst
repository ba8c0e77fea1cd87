Runs C7 and T7: the 125 MHz grade by class
===========================================

Run G1 timed release 1.0's layouts at 8.0 ns and sorted the failing paths
into classes (``g1_grade_timing.rst``). C7 and T7 are one ``make signoff``
from a clean checkout of 6ece9ca, which builds both levels for 8.0 ns on the
changes below. It built the partition to GDS and stopped at the top's check
before detailed routing, after 4,796 s. G2 and T7b look ahead at the top on
other partition views, and C7b tries the next partition fix on C7's routed
database. None of these layouts is signed off.

The build for 8.0 ns
--------------------

Most classes of G1 had one cause in common. The 1.0 layouts were built for
8.51 ns, and every repair had stopped once 8.51 ns was met, so fan-out trees
and gates stood at the smallest size that met it. The flow now builds both
levels for 8.0 ns (``clock_period`` in each level's settings, which also sets
``CORE_PERIOD`` for the SDCs that the flow reads). Sign-off then reads the
SDCs at 8.51 ns or at 8.0 ns, as the configuration's ``vars`` say.

Where each class of G1 stands (slow corner, ns):

==========================================  ==========  =================================
Class                                       G1          after
==========================================  ==========  =================================
shared increment to the rate adders         -0.404      +0.202 at global route (G2),
                                                        +0.210 (T7b)
window lookup to ``tap_pixel``              -0.353      met in C7's sign-off timing
held delay and table address (selects)      -0.290      met in C7's sign-off timing
``phase_in`` to the held delay              -0.133      met in C7's sign-off timing
reset into the fetch's registers            -0.303      met in C7's sign-off timing
                                                        (partition side), flat not run
configuration pins to pending writes        -0.273      met in C7's sign-off timing
predictor (``ref_acc``, ``loop_k``)         -0.135      not among G2's or T7b's failing
                                                        paths at global route
==========================================  ==========  =================================

C7's partition, timed by signoff alone (``--only timing``) on its final
layout: setup +0.638 ns at 8.51 ns and +0.128 ns at 8.0 ns, hold +0.092 ns at
the fast corner, TNS 0 in both. Flat timing was not run, because the top was
not routed.

Phase multiplexer selects (G1: -0.290 ns flat)
----------------------------------------------

The phase multiplexer took its four beam selects from ``u_fetch.round_slot``,
a register south of the coefficient table beside the gates and tables that
it also drives. Its output crossed the table's row, fanned out to 128
multiplexer inputs through four buffers, and reached the multiplexer 2.4 ns
after the clock, about 0.5 ns after ``phase_in``::

   u_quad0/u_fetch.round_slot[0]$_DFF_PN1_/Q (sg13g2_sdfrbpq_2)        0.700    4.124
   u_quad0/coefficient_table_crossing_06462/X (sg13g2_buf_4)           0.432    4.556
   ...
   u_quad0/_19223_/Y (sg13g2_a22oi_1)                                  0.370    5.867
   ...
   u_quad0/u_fetch.whole_delay[35]$_DFF_PN0_/D                                 10.717
                                                                      -0.290   slack (VIOLATED)

A copy of the four beam slots (``rtl/bpc_phase_slot.sv``) now drives the
selects from the phase band. It loads the same next value as the round
register's four beam bits, so no cycle changes, and the locked bench passes
13 of 13 on the changed RTL. The copy is a module of its own, kept through
synthesis (``synth_keep_modules``).

The first synthesis merged the copy back into the round register, because
the keep pattern ``bpc_phase_slot`` did not match the module's name after
``read_slang``, ``bpc_phase_slot$bpc_quad.u_fetch.u_phase_slot``. That
placement still started at ``round_slot[2]`` and read -0.069 ns before
repair. With the pattern ``bpc_phase_slot*`` the copy stands in the phase
band, and the placement read -0.030 ns (from ``u_timebase.lookup_time[3]``
to ``g_beam[1].u_window.tap_pixel[7]``), with the selects' path at -0.009 ns.

Configuration inputs (G1: -0.273 ns in the partition)
-----------------------------------------------------

The partition's ``cfg_*`` budget was 4.0 ns, against a top's side of 2.45 ns
(runs T4 and C4). At 8.0 ns that left the decode and load enables of the
tables' pending-write registers too little of the cycle
(``cfg_data[8]`` to ``u_fetch.coefficient_pending_data[8]``, -0.273 ns). The
budget is now 3.0 ns at both grades, in the SDC and in the sign-off
configuration, which leaves 0.55 ns over the top's side. Flat timing checks
the top's side against it.

Partition ECO (C7)
------------------

At 8.0 ns the partition's first ECO round ended at -0.157 ns after routing
322 nets, and the second round's ``repair_timing`` stopped at its first move
on the worst end (``g_beam[1].u_window.tap_pixel[12]``)::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 92 GRT-0703

The move was a buffer removal on a net that the first round had routed
again, inside the incremental global route that lets the round route only
what it changes. Rounds 2 and 3 now run ``repair_timing
-skip_buffer_removal``. On the same database the second round then repaired
the 12 failing ends to +0.066 ns (2 gates sized, 1 buffer, 5 pin swaps) and
routed them. The first clean-checkout run of 9d42112 was stopped before it
reached this point, and the clean run below is of 6ece9ca.

The top on C6's views (G2)
--------------------------

G2 placed, clocked and globally routed the top for 8.0 ns on C6's partition
views, to see whether the shared increment needed an RTL change. It did not:

===========  ================  ==================================================
Stage        setup WNS / TNS   worst path
===========  ================  ==================================================
placement    -0.004 / -0.004   ``u_quad0/scan_out[4]`` to ``scan_out[4]``
tree         -0.329 / -0.329   the same
global rte   -0.040 / -0.095   ``u_front_end.settings_value[27]`` to
                               ``g_group[3].g_beam[0].beam_acc[27]``
===========  ================  ==================================================

At global route the increment's worst path to the rate adders read
+0.202 ns, against -0.404 ns in G1, with no overflow and hold buffers at
2.62% of cell area. ``scan_out[4]`` runs from ``u_quad0`` on the west to
its pin on the east edge, 3.6 mm, timed in the functional mode against the
project's own 2.0 ns budget.

The clean-checkout run
----------------------

``make signoff`` on a clean checkout of 6ece9ca with an empty ``build/``
(15 cores) built the partition through its three ECO rounds and its views,
then placed, clocked and globally routed the top, whose check stopped the
run after 4,796 s::

   [ERROR FLW-0170] not ready for detailed routing: setup -0.349 ns at slow_1p08V_125C

No sign-off step ran, so ``runs/signoff.csv`` has no row of this run. The
three faults it showed, and their fixes:

* **Top port buffer away from its pin (T7).** The only failing path ran from
  ``u_quad0/scan_out[4]`` to the top's ``scan_out[4]`` on the east edge. gpl
  had placed the port's buffer (``output354``, ``sg13g2_buf_8``) at the west
  edge beside ``u_quad0``, and it drove 0.908 pF of wire to the pin, 3.45 ns
  at a 6.5 ns slew. No repair buffers a port's own net, and in T6 the same
  buffer stood at the pin. Repairing with the scan controls free at global
  route changed nothing (-0.349 ns again). Since 1992ccd each top port buffer
  whose other side is a partition pin is held at its own pin during global
  placement, as the partition already does for all its port buffers. On C7's
  views the top then read +0.210 ns at global route, hold +0.281 / +0.098 ns,
  no overflow, hold buffers 2.83% (T7b).
* **Scan input without a buffer (C7).** signoff's electrical check failed at
  both grades on ``scan_in[1]``, which reached its first flop bare.
  Placement buffers the ports before the chains exist, and in C6 every scan
  input happened to carry a hold buffer. Since 62ecd76 the stitching puts a
  buffer beside every scan input's pin, which also makes the top ECO's own
  scan-input buffers unnecessary, so they went.
* **Slew on the coefficient table's address (C7).** The third ECO round
  sized the address path from ``phase_in[112]`` to ``A_ADDR[1]`` (-0.038 ns
  in the flow), and after routing ``u_fetch.u_coefficient_table/wire7481/A``
  stood at 2.901 ns against 2.507 ns, at both grades. The table's read path
  had room, so since 62ecd76 it is clocked 0.7 ns after its flops instead of
  0.5 ns. C7b ran the three ECO rounds again on C7's routed database with
  that clock. The flow ended at -0.007 ns (``lookup_time[1]`` to
  ``tap_pixel[12]``), and signoff's timing at 8.0 ns read setup +0.137 ns,
  hold +0.092 ns and no slew over. Its clock check failed on one pin,
  ``g_beam[2].u_interpolator.result[7]/CLK`` at 150.2 ps against 150 ps at
  the typical corner, which C7 passed. That is still open.

After the fixes
---------------

Two runs tried the fixes further, and each found the next fault.

**T7b routed.** The top of T7b (on C7's views, port buffers at their pins)
was routed and given its ECO round. The shared increment, +0.210 ns at
global route, came back after routing::

   eco_before   slow_1p08V_125C    setup worst slack   -0.266 ns  TNS     -2.823 ns
   eco          slow_1p08V_125C    setup worst slack   -0.225 ns  TNS     -1.682 ns
     -0.224    23  u_predictor.inc[18]$_DFF_PN0_/Q   u_accumulators.g_group[2].g_beam[0].rate[20]$_DFF_PN0_/D

Hold was +0.158 / +0.052 ns, antenna 0 and hold buffers 2.89% after the ECO.
Building for 8.0 ns sized the increment's fan-out tree, but the routed wire
from the predictor at the centre of the north strip to group 2's sixteen
rate adders still takes most of the cycle. That is the first attempt at this
class. The next is at its cause: a copy of the increment register at each
accumulator group, loaded from the predictor's sum, so that the long wire
lies in the cycle before, which ends in four registers instead of sixteen
adders. It moves a register that the specification places in the predictor,
so it needs the review that an architecture change gets before its RTL is
written.

**Partition of 1992ccd (C8).** A working build of the partition with all
the fixes (working tree of 1992ccd, not a clean checkout) read -0.030 ns at
placement, +0.120 ns after the tree and +0.130 ns at global route (no
overflow). Its first ECO round then stopped in legalization::

   [WARNING DPL-0008] Region placement check failed (1).
    coefficient_table_crossing_616672
   [ERROR DPL-0033] detailed placement checks failed.

The buffer (``coefficient_table_crossing_616672``) stood outside the north
fence and in no group, and the round's edits gave its nets a majority in the
fence, so the adoption step put it into the fence while it was held in place.
Held cells now keep their group through the round (``flow/lib/reroute.tcl``).
With that, C8's three rounds ran: -0.572 ns after round 1 (``phase_in[49]``
to the table's ``A_ADDR[3]``), -0.335 ns after round 2, and +0.048 ns in the
flow after round 3. signoff's timing alone on C8's final layout:

=============  ==============  ==============  ===========================================
Grade          setup           hold, fast      other checks of the timing group
=============  ==============  ==============  ===========================================
117.5 MHz      +0.672 ns       +0.092 ns       slew: 6 pins over, worst 3.113 ns at
                                               ``u_fetch.u_coefficient_table/wire7422/A``
125 MHz        +0.162 ns       +0.092 ns       the same slew; clock pins: 10 over 150 ps
                                               at the typical corner, worst 161.6 ps
=============  ==============  ==============  ===========================================

The clock-pin slew fails at 117.5 MHz too. Every scan input now has its
buffer. The address slew is the same fault as C7's. The late table clock
(+0.7 ns) did not cure it once the rounds ran on a different netlist, so
that was the first attempt at it. Its cause is the round's sizing on a path
whose routing is laid again after the estimate.

What is open, then: the top's increment at 8.0 ns, the slew on the
coefficient table's address after the ECO rounds, the clock-pin slew, and a
full
``make signoff`` from a clean checkout of a commit that has all of it. The
items stand in ``signoff/pending``.
