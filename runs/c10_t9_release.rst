Runs C10 and T9: the clean-checkout sign-off of both grades
============================================================

C10 (``bpc_quad``) and T9 (``bpc_top``) are one ``make signoff`` from a clean
checkout with an empty ``build/``, on 15 cores. The checkout was 555eab4 when
the run started (16:59 UTC). Before its sign-off steps began, while the top
was being routed, it was moved forward to cdfa00e. The commits between add
the 8.0 ns workload case, the bench script's period, the ``[power]`` table
of the two 125 MHz configurations and records. No flow stage reads any of
these files, and ``make`` rebuilt nothing on the move, so the layouts are
those of 555eab4 and the sign-off steps are those of cdfa00e. Two earlier
starts of this run, on 2ac8a5c and 32feddd, were stopped at the partition's
clock tree, when working builds showed that their ECO rules would fail
(``c9_t8_closure.rst``).

The move came from a preview of ``bpc_quad_125`` on C10's partition, run by
hand beside the top's flow. It failed ``power`` and ``ir`` alone::

   FAIL  power        2 of 3 items passed, 421 s
           fail period/clk: the workload test=workload runs clk at 8.51 ns, and the
           mode func signs it off at 8 ns; pass the bench that period in power.workload

The bench already holds twelve runs, its limit, so the 8.0 ns workload is a
case of its own (``workload_125``, the workload's stimulus made by the model
for an 8.0 ns clock with LOOP_K at 5243), which the 125 MHz configurations
name as the power run's plusargs. On the same partition ``power`` and ``ir``
then passed (37.34 mW).

The flow
--------

Flow stages took 6,852 s in all. The partition's layout repeats the working
build C9f exactly, stage by stage (global route +0.130 ns, second ECO round
+0.043 ns, final +0.053 ns in the flow at 8.0 ns), since its inputs did not
change.

=================  ================================  ================================
Stage, 8.0 ns,     ``bpc_quad`` setup / hold (ns)    ``bpc_top`` setup / hold (ns)
slow corner
=================  ================================  ================================
placement          -0.030 / ideal clocks             +0.024 / ideal clocks
clock tree         +0.120 / +0.076                   +0.134 / +0.207
global route       +0.130 / +0.229, overflow 0       +0.504 / +0.280, overflow 0
routed             +0.664 / -1.059 (before hold      +1.263 / -0.127 (estimated);
                   repair); first ECO round -0.238   -0.035 on the extraction
final              +0.053 / +0.142, fast +0.081      +0.266 / +0.171, fast +0.057
hold buffers       2.98% of cell area                3.05% of cell area
=================  ================================  ================================

Sign-off at 117.5 MHz
---------------------

Both levels give ``SIGNOFF PASS``: ``bpc_quad`` 29 checks, ``bpc_top`` 31 with
``levels``.

======================================  ==============================  ==============================
Figure (signoff)                        ``bpc_quad``                    ``bpc_top``
======================================  ==============================  ==============================
setup, slow / typical / fast (func)     +0.715 / +2.416 / +3.052 ns     +0.969 / +2.829 / +3.543 ns
hold, slow / typical / fast (func)      +0.182 / +0.138 / +0.092 ns     +0.274 / +0.156 / +0.079 ns
recovery, removal (func, worst)         +0.989, +0.481 ns               +0.955, +0.231 ns
shift mode setup / hold (worst)         +27.60 / +0.092 ns              +7.698 / +0.079 ns
slew, capacitance, fanout               none over (worst slew 0.525     none over (worst slew 1.763
                                        ns of 0.595 at an SRAM input)   ns of 2.507)
clock-pin slew, typical                 95.1 ps of 150                  83.0 ps of 150
IR drop VDD / VSS                       0.287% / 0.172% of 1.5%         0.096% / 0.109% of 1.5%
power, workload at 8.51 ns              35.17 mW                        157.9 mW with its partitions
DRC, LVS, antenna                       pass, clean, 0                  pass, clean, 0
synthesized cells, die area             21,951, 1,022,472 um2           25,599, 6,559,949 um2
======================================  ==============================  ==============================

Setup is TNS 0 everywhere. Against release 1.0 (C6, T6) the partition's
setup margin at 8.51 ns grew from +0.237 to +0.715 ns and the top's from
+0.308 to +0.969 ns. The partition's fast hold stays at +0.092 ns (an SRAM
data input), and the top's rose from +0.065 to +0.079 ns.

Sign-off at 125 MHz
-------------------

``bpc_quad_125`` gives ``SIGNOFF PASS`` with 29 checks and ``bpc_top_125``
with 31, on the same databases.

======================================  ==============================  ==============================
Figure (signoff, 8.0 ns)                ``bpc_quad_125``                ``bpc_top_125``
======================================  ==============================  ==============================
setup, slow / typical / fast (func)     +0.205 / +1.906 / +2.542 ns     +0.459 / +2.319 / +3.033 ns
hold, fast (func)                       +0.092 ns                       +0.079 ns
recovery, slow (func)                   +0.479 ns                       +0.445 ns
IR drop VDD / VSS                       0.305% / 0.183% of 1.5%         0.103% / 0.116% of 1.5%
power, workload at 8.0 ns               37.34 mW                        167.6 mW with its partitions
======================================  ==============================  ==============================

Slew, capacitance, clocks, DRC, LVS and antenna read as at 117.5 MHz.

The project's checks
--------------------

All 19 steps of ``make signoff`` passed, and it exited 0 after 11,653 s
(``c10_t9_signoff.txt``).

=============================  ============================================================
Check                          Result
=============================  ============================================================
flat timing, 8.51 ns           setup +0.530 ns slow, +3.504 fast; hold +0.142 / +0.057 ns
flat timing, 8.0 ns            setup +0.020 ns slow, +2.994 fast; hold +0.142 / +0.057 ns
flat timing, shift mode        setup +7.695 ns (+7.185 ns with the 8.0 ns SDC), hold +0.057 ns
scan shift                     5 chains of the partition and 26 of the top
four-state simulation          1,201 checks
census                         both levels' netlists with and without supplies, both GDS
hold-buffer share              3.00% (partition, project's count), 3.05% (top)
top layout, floorplan          outline 2.001:1, channels 28.80 um, 564 and 576 feed points;
                               partition utilization 52.9% at the start
=============================  ============================================================

Flat timing at 8.0 ns is the thinnest margin of the build. At 8.51 ns the
flat margins are wider than release 1.0's (setup +0.106 ns, hold +0.042 ns).
``make handoff`` then ran on the same build, and its manifests are
``c10_handoff_manifest.txt`` and ``t9_handoff_manifest.txt``. They record the
tree as changed in the layout pictures and ``runs/signoff.csv``, which the
run rewrote.

What was not checked
--------------------

Signoff does not check DRC and LVS inside the kit's SRAMs or the density
rules, and its power leaves out glitch power. The two stopped starts on
2ac8a5c and 32feddd produced nothing that this record uses.
