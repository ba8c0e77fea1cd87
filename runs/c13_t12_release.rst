Runs C13 and T12: the clean-checkout sign-off of release 2.0
=============================================================

C13 (``bpc_quad``) and T12 (``bpc_top``) are one ``make signoff`` from a
clean checkout of commit f63b450 with an empty ``build/``, on 15 cores. It
started at 14:08 UTC, and the checkout stayed on that commit from start to
end. It ended at 17:49 UTC and exited 0 after 13,310 s (3 h 42 min),
and all 24 of its steps passed (``c13_t12_signoff.txt``).

Commit f63b450 is revision B as C12 and T11 built it, with two changes to
the ECO stages for the two flat targets that C12 and T11 missed
(``c12_t11_revision_b.rst``, fourth attempt):

* The partition's third ECO round, which only sizes gates, swaps no pins and
  reads the extraction again after each pass. In C12 the resizer's
  placement estimate of the nets that it touched read a pin swap on the
  worst path as +0.08 ns, and the path routed exactly as before.
* The top's ECO repairs hold to 0.08 ns instead of 0.05 ns, because its
  reroute took 5 ps from the scan link that was T11's worst hold.

The flow
--------

The partition's stages up to its second ECO round read as C12's, line for
line and figure for figure (setup -0.253 ns after the tree, +0.155 ns at global
route, the rounds' extractions -1.075, -0.268 and -0.016 ns). The
third round's first pass resized 10 cells and read +0.146 ns on the
extraction, and its second pass gained nothing. After 33 nets were routed
again the partition's extraction read +0.111 ns of setup at 8.0 ns and
+0.067 ns of hold at the fast corner, with no route violation and no antenna
violation. The top was built on the new partition's views. Its ECO added 74
delay cells, 17 of them the reset's fixed delays, and routed 361 nets
again, and its extraction read +0.242 ns of setup at 8.0 ns and +0.070 ns of
hold at the fast corner, clean. A working build with the same flow files, which ran the
third round alone on C12's second round and built the top beside the clean
run, gave the same final DEFs and netlists byte for byte, and the same
sign-off figures.

Sign-off
--------

All four configurations give SIGNOFF PASS, the partition with 29 checks and
the top with 31. Worst slack by corner, setup or recovery, and hold:

=======================  ==============================  ===============================  =========================
Configuration            setup slow / typ / fast (ns)    hold slow / typ / fast (ns)      C12 / T11, slow setup,
                                                                                          fast hold
=======================  ==============================  ===============================  =========================
``bpc_quad``             +0.618 / +2.127 / +2.884        +0.236 / +0.139 / +0.068         +0.583, +0.066
``bpc_quad_125``         +0.108 / +1.617 / +2.374        +0.236 / +0.139 / +0.068         +0.073, +0.066
``bpc_top``              +0.752 / +3.131 / +3.762        +0.185 / +0.123 / +0.070         +0.884, +0.045
``bpc_top_125``          +0.242 / +2.621 / +3.252        +0.185 / +0.123 / +0.070         +0.374, +0.045
=======================  ==============================  ===============================  =========================

The partition's worst at 8.0 ns is ``phase_in[20]`` to
``u_fetch.coefficient_address[5]``, a path from the port budget, whose
room keeps it off the worst flat paths. The top's worst at both grades is
the reset's recovery from ``u_reset_sync.stages[1]`` into
``u_sample_sync.u_position_reset_sync.stages[0]`` at +0.242 ns at 8.0 ns.
T11 had +0.446 ns on it. The five delay cells that the top's ECO puts on
that reset for removal at the fast corner now stand further apart and drive
19 to 27 fF each, against 4 to 10 fF in T11, so they take 3.72 ns at the
slow corner against 3.18 ns. The rest of the path and the capturing clock
give back 0.34 ns of that. Shift mode passes with +27.80 ns
in the partition and +7.496 / +6.986 ns at the top (8.51 / 8.0 ns SDC),
hold +0.068 and +0.070 ns at the fast corner. Setup is TNS 0 everywhere.

Flat timing
-----------

=============================  ================  ================
Flat, both levels              8.51 ns           8.0 ns
=============================  ================  ================
setup and recovery, slow       +0.661            +0.151
setup and recovery, fast       +3.762            +3.252
hold and removal, slow         +0.185            +0.185
hold and removal, fast         +0.070            +0.070
shift, setup slow / hold fast  +7.496 / +0.070   +6.986 / +0.070
=============================  ================  ================

Both targets are met: flat setup at 8.0 ns is +0.151 ns (at least +0.10,
C12 +0.073) and flat hold +0.070 ns at the fast corner (at least +0.05,
T11 +0.045). The worst flat setup path at 8.0 ns lies inside each
partition, ``u_timebase.lookup_time[14]`` to
``g_beam[0].u_window.tap_pixel[22]``, at +0.151 ns in all four copies. The worst hold at the fast corner is the
top's own scan links, ``u_predictor.stage_valid[1]`` to the scan input of
``u_predictor.gp_err[8]`` and ``u_accumulators.ref_rate[8]`` to that of
``g_group[2].g_beam[2].skew[16]``, both +0.070 ns. The worst at the slow
corner is the hub's output hold at ``hub_out_data[35]``, +0.185 ns.

The boundary at 8.0 ns against the partition's budgets (the same top's
sides at 8.51 ns):

==============  =========  ========  ======  ========================  ========  =================
Ports           latest,    max       room    earliest, slow / fast     min       room, slow / fast
                slow
==============  =========  ========  ======  ========================  ========  =================
``phase_in``    1.186      1.55      0.364   0.246 / 0.029             -0.1      0.346 / 0.129
``stripe_seg``  2.323      3.25      0.927   0.267 / 0.073             0.0       0.267 / 0.073
``rst_n``       1.942      2.5       0.558   1.270 / 0.383             0.0       1.270 / 0.383
``pix_in_*``    1.581      4.0       2.419   -0.021 / 0.007            -0.2      0.179 / 0.207
``cfg_*``       2.043      3.0       0.957   0.099 / 0.016             -0.2      0.299 / 0.216
``pix_out_*``   2.558      4.0       1.442   0.499 / 0.167             0.0       0.499 / 0.167
``scan_in``     3.647      4.0       0.353   0.293 / 0.118             0.0       0.293 / 0.118
``scan_out``    3.861      4.2       0.339   0.514 / 0.292             0.0       0.514 / 0.292
==============  =========  ========  ======  ========================  ========  =================

Every maximum keeps at least 0.15 ns (the least is ``scan_out``, 0.339 ns)
and every minimum lies at or below both corners' earliest side. The worst
path through the partitions' ``rst_n`` pins, the reset's recovery, reads
+0.889 ns at 8.0 ns (C12 +1.021 ns, 1.2 +0.056 ns).

Flat timing and the partition's own sign-off agree on the worst inside
path: ``bpc_quad_125`` gives ``lookup_time[14]`` to ``tap_pixel[22]`` of
beam 0 +0.1512 ns, its second worst after the ``phase_in`` path, and flat
timing gives it +0.151 ns in every copy. The difference on that path is
below 1 ps, against 203 ps on 1.2's worst inside path before run F2.

Spares, area, power and IR drop
-------------------------------

The spare cells and the floorplan are C12's and T11's: 134 spares in 9
groups in each partition (1,989 um2 with ties) and 142 in 6 groups at the
top (2,254 um2), and a starting utilization of 53.97% with spares and
53.64% without.

=================================  ========================  ========================  ========================
Figure                             1.2 (C11, T10, E6)        C12, T11                  C13, T12
=================================  ========================  ========================  ========================
placed cells, partition / top      25,159 / 30,579           25,867 / 30,749           25,867 / 30,872
hold-buffer share, partition       3.00% (E6)                3.27%                     3.27%
hold-buffer share, top             3.05%                     2.37%                     2.82%
IR drop, partition 8.51 ns         0.288% / 0.172%           0.289% / 0.294%           0.290% / 0.295%
IR drop, partition 8.0 ns          0.306% / 0.183%           0.306% / 0.312%           0.307% / 0.313%
IR drop, top 8.51 ns               0.096% / 0.109%           0.099% / 0.094%           0.096% / 0.104%
IR drop, top 8.0 ns                0.103% / 0.116%           0.105% / 0.100%           0.102% / 0.110%
power, partition 8.51 / 8.0 ns     35.21 / 37.38 mW          35.40 / 37.58 mW          35.40 / 37.58 mW
power, top 8.51 / 8.0 ns           158.1 / 167.7 mW          159.1 / 168.8 mW          158.75 / 168.45 mW
=================================  ========================  ========================  ========================

IR drop is given for VDD and VSS, against 1.5% per level. The top's power
includes its partitions. The top ends with 762 hold buffers by the flow's
count, 124 more than T11: its ECO added 74 against T11's 18, and the tree
and global route, on the new partition's views, left 688 against 620. Against 1.2, the partition draws 0.19 mW
more at both grades and the top 0.65 to 0.75 mW more with its partitions.
The spares are idle with their inputs tied, so they add leakage alone.

The project's checks
--------------------

=============================  ============================================================
Check (C13, T12)               Result
=============================  ============================================================
scan shift                     5 chains of the partition (476, 476, 476, 476 and 475
                               flops) and 26 of the top with the partitions linked in
four-state simulation          1,201 checks over 400 clock edges on the final netlists
census                         both final netlists with and without supplies, both GDS
hold-buffer share              partition 3.27% (751 buffers), top 2.82% (762), limit 10%
top layout                     outline 3,623.04 x 1,810.62 um, channels 28.80 um, 564
                               and 576 feed points
floorplan                      40 of 40 checks of the partition
spares                         134 in 9 groups per partition, 142 in 6 at the top, as
                               planned; tables ``doc/spares_bpc_*.rst`` unchanged
outline and pins               as in 1.2's record, 291 and 337 pins
=============================  ============================================================

The record-rows step found every configuration's rows in
``runs/signoff.csv``, which this run rewrote and which is committed as it
left it, so the hand-off manifests name the commit with that one file
changed. ``make handoff`` then ran on the same build (78 s), passed its view
and census checks at both levels (8 and 9 checks) and wrote
``c13_handoff_manifest.txt`` and ``t12_handoff_manifest.txt``. The layout
pictures of ``make final-pictures`` on this build are byte for byte the
working build's.

What was not checked
--------------------

Signoff does not check DRC and LVS inside the kit's SRAMs or the density
rules, and its power leaves out glitch power. Mutant survivors 93 in the
partition and 14, 18 and 98 at the top are caught by the project's internal
checks only (run M4). The top's antenna repair is judged by signoff's
``antenna`` check and the flow's; the stricter copy of the kit's antenna
deck was not run on this build.
