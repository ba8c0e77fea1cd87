Runs C12 and T11: revision B in the working build
=================================================

C12 (``bpc_quad``) and T11 (``bpc_top``) are revision B's first complete
layouts. They were built with ``make`` in the working build from the flow
inputs of commit 190652d (no flow input changed after 49b9fd0 for the
partition or after 86240a1 for the top), and signed off there with
``--record``, the partition's two grades side by side and then the top's.
The project's checks were run on the same files by their Makefile commands.
They are not the release's clean-checkout build, which is still to come.

Revision B takes ``BEAM_OFF`` into the RTL, puts spare cells into both
levels, keeps release 1.2's outline and pins, and sets the partition's port
budgets with 0.15 ns of room over the top's side. Sign-off now reads the
kit's Liberty (run F2).

What the flow does differently
------------------------------

* ``flow/lib/spares.tcl`` runs between the floorplan and placement and places
  each level's spare groups from its plan, fixed, with their inputs tied and
  outputs open. The partition's first attempt left the spare flops in the
  tree's register list. Their tied clocks gave the balance target minus
  infinity, no branch moved, 287 registers ended more than 0.5 ns from the
  mean and hold repair took 986 buffers. With the spares left out, the
  tree's check reads 0 of 2,379 registers over 0.5 ns at global route, and
  the stage now stops on any pin without a clock arrival.
* The partition's floorplan takes 1.2's core height and the coefficient
  table's row as given. ``scripts/outline_record.py`` finds the outline and
  all 291 pins of the final partition, and all 337 of the top, as in 1.2's
  record.
* The top clocks ``u_reset_sync.stages*`` and ``u_predictor.stripe_seg*``
  0.35 ns ahead of the mean of its flops, and holds each partition input to
  its budget less 0.15 ns while it repairs.
* A second synchronizer stage could be pushed into a chain's end by the
  first one's move off it. ``clear_chain_ends`` in ``flow/lib/scan.tcl`` now
  takes stages off until both ends are clear (the top's position-capture
  chain ended on ``u_position_capture.u_reset_sync.stages[0]`` before).

Sign-off
--------

All four configurations give SIGNOFF PASS (excerpt in
``runs/c12_t11_signoff.txt``). The partition passes 29 checks and the top
31, with ``record`` renewed by ``--record``.

=======================  ==============================  ===============================  ===================
Configuration            setup slow / typ / fast (ns)    hold slow / typ / fast (ns)      1.2 (E6), slow setup
=======================  ==============================  ===============================  ===================
``bpc_quad``             +0.583 / +2.127 / +2.881        +0.230 / +0.139 / +0.066         +0.672
``bpc_quad_125``         +0.073 / +1.617 / +2.371        +0.230 / +0.139 / +0.066         +0.162
``bpc_top``              +0.884 / +2.836 / +3.556        +0.126 / +0.092 / +0.045         +0.955
``bpc_top_125``          +0.374 / +2.326 / +3.046        +0.126 / +0.092 / +0.045         +0.445
=======================  ==============================  ===============================  ===================

The partition's figures are now on the kit's Liberty, which reads about
2.5% slower at the slow corner than the copy that 1.2 was signed off with
(run F2), so they are not comparable with E6's one for one. The flow's own
timing of the final partition reads the same as sign-off (+0.070 ns against
+0.073 ns at 8.0 ns). Shift mode passes with +27.81 ns in the partition and
+7.671 / +7.161 ns at the top, hold +0.066 / +0.045 ns at the fast corner.

Flat timing
-----------

=============================  ================  ================
Flat, both levels              8.51 ns           8.0 ns
=============================  ================  ================
setup and recovery, slow       +0.583            +0.073
setup and recovery, fast       +3.556            +3.046
hold and removal, slow         +0.126            +0.126
hold and removal, fast         +0.045            +0.045
shift, setup slow / hold fast  +7.671 / +0.045   +7.161 / +0.045
=============================  ================  ================

The worst flat path at 8.0 ns lies inside the partition,
``u_timebase.lookup_time[16]`` to ``g_beam[0].u_window.tap_pixel[22]``, at
+0.073 ns in all four copies. The partition's own sign-off gives the same
path +0.0729 ns, so the difference between flat timing and the partition's
sign-off on it is below 1 ps, against 203 ps on 1.2's worst inside path
(run F2). The next paths are ``u_fetch.u_phase_slot/slot[0]`` to
``u_fetch.whole_delay[5]`` (+0.096 ns) and ``lookup_time[12]`` to
``tap_pixel[15]`` (+0.107 ns). The worst hold is the top's own,
``u_accumulators.g_group[0].g_beam[1].skew[16]`` to the scan input of
``rate[18]`` at the fast corner, +0.045 ns, as in the top's sign-off.

The boundary, at 8.0 ns (the same sides at 8.51 ns), against the partition's
budgets:

==============  =========  ========  ======  ========================  ========  =================
Ports           latest,    max       room    earliest, slow / fast     min       room, slow / fast
                slow                                                             
==============  =========  ========  ======  ========================  ========  =================
``phase_in``    1.275      1.55      0.275   0.285 / 0.077             -0.1      0.385 / 0.177
``stripe_seg``  2.453      3.25      0.797   0.166 / 0.035             0.0       0.166 / 0.035
``rst_n``       1.982      2.5       0.518   1.112 / 0.338             0.0       1.112 / 0.338
``pix_in_*``    1.427      4.0       2.573   0.016 / 0.003             -0.2      0.216 / 0.203
``cfg_*``       2.131      3.0       0.869   -0.007 / -0.029           -0.2      0.193 / 0.171
``pix_out_*``   2.671      4.0       1.329   0.339 / 0.103             0.0       0.339 / 0.103
``scan_in``     3.729      4.0       0.271   0.212 / 0.083             0.0       0.212 / 0.083
``scan_out``    3.949      4.2       0.251   0.592 / 0.329             0.0       0.592 / 0.329
==============  =========  ========  ======  ========================  ========  =================

Every maximum keeps at least 0.15 ns and every minimum lies at or below both
corners' earliest side. Against the same budgets, 1.2's layouts fail the new
check (``phase_in`` -0.060, ``stripe_seg`` -0.011, ``rst_n`` -0.349 and
``scan_out`` +0.051 ns of room at the slow corner), which is how the check
was seen to fail.

The reset
---------

The core reset's synchronizer now launches 0.35 ns ahead of the mean of the
top's flops. The tree stage reached 3.267 ns against a target of 3.227 ns for
``u_reset_sync.stages*``, and 3.190 ns against 3.227 ns for the six
``u_predictor.stripe_seg`` registers. With the repair held to the budgets,
the top's side of ``rst_n`` fell from 2.849 ns (E6) to 1.982 ns, and the
reset's flat recovery into the partitions from +0.056 ns to +1.021 ns at
8.0 ns. ``stripe_seg`` went from 3.261 ns to 2.453 ns and ``phase_in`` from
1.610 ns to 1.275 ns. Sign-off's ``clocks`` passes at both levels.

Spares, utilization, area and power
-----------------------------------

``make spares-check`` finds 134 spares in 9 groups in each partition and 142
in 6 groups at the top, ties and their counts as planned, every spare in a
row, outside every blockage, keep-out and foreign region, the ``pins`` and
``outputs`` groups within 60 um of their pins, and no spare on a chain. The
generated tables are ``doc/spares_bpc_quad.rst`` and
``doc/spares_bpc_top.rst``. The spares, ties included, take 1,989 um2 in
each partition and 2,254 um2 at the top.

=============================  ======================  ======================
Figure                         1.2 (C11, T10, E6)      revision B (C12, T11)
=============================  ======================  ======================
utilization at start           52.9%                   53.64%, 53.97% with spares
placed cells, partition / top  25,159 / 30,579         25,867 / 30,749
hold-buffer share, partition   3.00% (E6)              3.27%
hold-buffer share, top         3.05%                   2.37%
IR drop, partition 8.51 ns     0.288% / 0.172%         0.289% / 0.294%
IR drop, partition 8.0 ns      0.306% / 0.183%         0.306% / 0.312%
IR drop, top 8.51 / 8.0 ns     0.096-0.116%            0.094-0.105%
power, partition 8.51 / 8.0    35.21 / 37.38 mW        35.40 / 37.58 mW
power, top 8.51 / 8.0          158.1 / 167.7 mW        159.1 / 168.8 mW
=============================  ======================  ======================

IR drop is given for VDD and VSS. Power rises by 0.19 mW in the partition
and by 1.0 to 1.1 mW at the top with its partitions. The spares are idle,
with their inputs tied, so their share is leakage and a few microwatts at
most. The rest comes from the new implementation (the early launch's hang
buffers among it) and from the kit's Liberty, which sign-off now reads, and
these runs do not separate the two. The partition's VSS drop reads 0.294%
against E6's 0.172%, with sign-off's worst point beside the side channel's
clock buffers.

Other checks
------------

The census of both final netlists, with and without supplies, and of both
GDS finds no cell outside the approved list. The scan shift simulation
passes through the partition's five chains and through all 26 of the top
with the partitions linked in. The four-state simulation, the top's layout
check (channels 28.80 um, 564 and 576 feed points), the partition's
floorplan check (40 checks) and the comparison of outline and pins with
1.2's record at both levels pass.

Misses
------

* Flat setup at 8.0 ns, slow corner, is +0.073 ns against the target of at
  least +0.10 ns, on paths inside the partition (``lookup_time`` to the
  windows' ``tap_pixel`` registers and the phase slot to ``whole_delay``).
  The partition's own sign-off reads the same, since the gap of F2 is gone.
* Flat hold at the fast corner is +0.045 ns against at least +0.05 ns, on
  the top's own scan links between accumulator registers (``skew`` to
  ``rate``'s scan input). 1.2 had +0.057 ns there.

A second attempt at the setup miss was started from C12's routed partition
in a separate working build. The first ECO round held every data net to a
slew of 0.4 ns (``set_max_transition`` before its ``repair_design``),
because the worst path spends 1.7 of its 8.0 ns on three nets with slews of
0.40 to 0.83 ns: two ``xnor2_1``, the only size of that gate on the list,
driving 53 and 58 fF, and a chain of ``buf_1``. The repair found 2,442 slew
violations, resized 1,843 cells and inserted 1,625 buffers, after which its
setup repair found no violation. The detailed router's repair of the touched
nets then stalled, with 17,062, 14,361, 11,065 and 10,828 violations after
its first four iterations, and the run was stopped. The slew target belongs
before routing, in placement's repair, where the router lays the buffers
from the start.

A third attempt, also in a separate working build, did that: placement's
``repair_design`` held every data net of the partition to 0.5 ns
(``place_max_slew``), and the top's tree and ECO repair took a hold margin
of 0.08 ns in place of 0.05 ns, the target itself. The placement repair
fixed 434 slews with 338 resized cells and 937 buffers, 6,850 um2 more cell
area than C12's placement, and the partition's tree stage ended at +0.099 ns
of setup against C12's -0.253 ns. Global route then stopped, because the
detailed placement after its repair could not legalize two flops of
``g_pair[0].u_row_buffer`` (``packed_a[9]`` and ``packed_a[16]``, DPL-0036)
in the crowded south band. No layout came of it, so the top's hold margin is
untried too.

A fourth attempt went back to C12's own ECO rounds. The third round sizes
gates alone, with a margin of 0.15 ns. In C12 its repair read the worst
path, ``lookup_time[16]`` to ``g_beam[0].u_window.tap_pixel[22]``, as met
after it swapped the inputs of ``_25103_`` (an ``xnor2_1``). The path's
cells, places and sizes were the same before and after the round, and it
routed at +0.0729 ns both times. The resizer estimates every net that it
touches from placement, so the swapped nets were timed on the estimate
after the swap and on the extraction before it. The estimate is the
platform's 0.173 fF/um, while the routed partition's extraction gives
0.183 fF/um nominal over all 26,022 routed nets and 0.205 fF/um at the slow
corner, where sign-off scales it by 1.12. The output net of ``_25103_`` is
233 um long and reads 0.212 fF/um nominal.

The round now swaps no pins, and after each sizing pass it reads the
extraction again, which a resized cell leaves valid since its wires stay,
and repeats while a pass gains. Run alone on C12's second round in a
working build, its first pass resized 10 cells and read +0.146 ns on the
extraction, and the second gained nothing. After the router laid the 33
touched nets again, the extraction read:

=================================  ===============  ========================
Partition after the third round    C12              attempt 4
=================================  ===============  ========================
setup, slow corner, 8.0 ns         +0.070 ns        +0.111 ns
worst setup endpoint               whole_delay[5]   coefficient_address[5]
``tap_pixel[22]`` of beam 0        +0.073 ns        +0.151 ns
hold, fast corner                  +0.068 ns        +0.067 ns
route violations, antennas         0, 0             0, 0
=================================  ===============  ========================

Both worst endpoints are reached from ``phase_in``, whose budget leaves
0.275 ns over the top's side, so neither is the worst flat path.

The same commit raised the top's ECO hold margin from 0.05 to 0.08 ns, as
in the partition's rounds, because T11's scan link into ``rate[18]`` read
+0.050 ns before the ECO's reroute and +0.045 ns after it. In the working
build, built again from synthesis on the new partition's views, the top's
ECO ended with 762 hold buffers (2.82% of its cell area by the flow's
count), and its extraction read +0.070 ns of hold at the fast corner and
+0.242 ns of setup at 8.0 ns, with no route violation and no antenna
violation. The clean build of that commit (runs C13 and T12,
``c13_t12_release.rst``) gives the sign-off figures.
