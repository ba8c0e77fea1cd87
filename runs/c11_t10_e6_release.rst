Runs C11, T10 and E6: the clean-checkout sign-off of release 1.2
=================================================================

C11 (``bpc_quad``), T10 (``bpc_top``) and E6 (the beam_off ECO on both) are
one ``make signoff`` from a clean checkout of commit 691a5c4 with an empty
``build/``, on 15 cores. It started at 02:40 UTC, and the checkout stayed
on that commit from start to end. It ended at 06:55 UTC
and exited 0 after 15,346 s (4 h 16 min), and all 40 of its steps passed
(``c11_t10_e6_signoff.txt``).

The run has two lanes. The base lane builds release 1.1's levels from the
checkout and signs them off at both grades (C11, T10). The ECO lane starts
when the partition's final database exists. It makes the patched copy of
the sources in ``build/beam_off/root``, edits and repairs the partition,
merges the top's GDS with it, writes both levels' views, and signs off the
four ECO configurations with every project check of the ECO (E6).

The flow
--------

Flow stages took 8,526 s for release 1.1's levels (partition 5,243 s,
partition views 44 s, top 3,240 s) and 1,065 s for the ECO's partition
stages. That is 24% more than C10 and T9's 6,852 s with the same flow
files, while every stage's log reads as C10 and T9's line for line, run
times and temporary file names aside. The final DEFs and netlists of both
levels equal those of C10 and T9 byte for byte, and the ECO'd partition's DEF equals the working
build's (E5). The GDS files of all four differ only in their library and
structure time stamps, record for record. So C11 and
T10 are release 1.1's layouts, and E6 is E5's.

The sign-off runs began at about 05:00 UTC, once the top's final database
existed. Each lane runs its four configurations in turn, the two lanes side
by side, and each top right after its own grade's partition.

Sign-off
--------

All eight configurations give ``SIGNOFF PASS``. Release 1.1's four pass with
29 checks at the partition and 31 at the top, and read as C10 and T9 in
every figure. The ECO's four pass with 30 and 32 (``frozen`` added). Worst
slack by corner, setup or recovery, whichever is lower, and hold:

========================  ================================  ==============================
Configuration             setup, slow / typ / fast (ns)     hold, slow / typ / fast (ns)
========================  ================================  ==============================
bpc_quad (C11)            +0.715 / +2.416 / +3.052          +0.182 / +0.138 / +0.092
bpc_quad_125 (C11)        +0.205 / +1.906 / +2.542          +0.182 / +0.138 / +0.092
bpc_top (T10)             +0.955 / +2.828 / +3.543          +0.274 / +0.156 / +0.079
bpc_top_125 (T10)         +0.445 / +2.318 / +3.033          +0.274 / +0.156 / +0.079
bpc_quad_beam_off         +0.672 / +2.414 / +3.051          +0.180 / +0.138 / +0.092
bpc_quad_125_beam_off     +0.162 / +1.904 / +2.541          +0.180 / +0.138 / +0.092
bpc_top_beam_off          +0.955 / +2.828 / +3.543          +0.274 / +0.156 / +0.079
bpc_top_125_beam_off      +0.445 / +2.318 / +3.033          +0.274 / +0.156 / +0.079
========================  ================================  ==============================

The top's +0.955 ns at 8.51 ns is the reset's recovery into
``u_sample_sync.u_position_reset_sync``. Its setup alone is +0.969 ns, the
figure that C10 and T9's record gives. Setup is TNS 0 everywhere.

======================================  ==============================  ==============================
Figure (signoff, E6)                    ``bpc_quad_beam_off``           ``bpc_top_beam_off``
======================================  ==============================  ==============================
shift mode setup / hold (worst)         +27.48 / +0.092 ns              +7.698 / +0.079 ns
IR drop VDD / VSS, 8.51 ns              0.288% / 0.172% of 1.5%         0.096% / 0.109% of 1.5%
IR drop VDD / VSS, 8.0 ns               0.306% / 0.183%                 0.103% / 0.116%
power, workload, 8.51 / 8.0 ns          35.21 / 37.38 mW                158.1 / 167.7 mW with its
                                                                        partitions
cells added / removed / moved           39 / 0 / 0                      0 / 0 / 0
cells resized / nets rerouted           6 / 201                         0 / 0
placed cells, synthesized cells         25,159, 22,635                  30,579, 25,599
DRC, LVS, antenna                       pass, clean, 0                  pass, clean, 0
======================================  ==============================  ==============================

The top's power at 8.51 ns is now a true figure (158.1 mW, against 157.9 mW
in 1.1), since its ``levels`` check took the 8.51 ns partition run that had
just passed; E5's 166.8 mW was the 8.0 ns run's. The ECO's goals hold: at
most 60 cells added at the partition and none at the top, none moved or
removed at either. signoff leaves the 8 antenna diodes out of
``cells_added``. The synthesized cell count is the patched RTL's netlist,
which serves equivalence alone.

Mutant survivors: 93 at the ECO'd partition (30 of 30 and 19 of 20 caught),
and 14, 18 and 98 at the ECO'd top (28 of 30 and 19 of 20). 18, the delay
table's read enable (``u_fetch.u_delay_table.write`` stuck at 0 in
``!write``), is the mutation that 1.0's draw numbered 17, which run M2
traced and covers by an internal check. 1.1's configurations draw 93, 14
and 98 as in C10 and T9.

Flat timing
-----------

==============================  ========================  ========================
Flat timing                     1.1 (C11, T10)            after the ECO (E6)
==============================  ========================  ========================
8.51 ns, setup slow / fast      +0.530 / +3.504 ns        +0.566 / +3.504 ns
8.0 ns, setup slow / fast       +0.020 / +2.994 ns        +0.056 / +2.994 ns
hold, slow / fast               +0.142 / +0.057 ns        +0.140 / +0.057 ns
shift, 8.51 / 8.0 ns, setup     +7.695 / +7.185 ns        +7.695 / +7.185 ns
==============================  ========================  ========================

Every figure equals F1 (before) and E5 (after). The worst flat path at 8.0 ns
is the reset's recovery from ``u_reset_sync.stages[1]`` through
``u_quad3/rst_n``, into ``u_fetch.offset_word[14]`` before the ECO and into
``u_fetch.offset_address[6]`` after it (+0.056 ns, top's side 2.849 ns
against the corrected 2.85 ns budget, partition's side 2.904 ns). The
window lookup inside each partition follows at +0.057 ns::

   0.056  recovery  asynchronous  u_reset_sync.stages[1]$_DFF_PN0_/Q -> u_quad3/u_fetch.offset_address[6]$_DFF_PN0_/RESET_B
          u_quad3/rst_n                  input  top   2.849  partition   2.904
   0.057  setup     clk           u_quad0/u_fetch.whole_delay[11]$_DFF_PN0_/Q -> u_quad0/g_beam[1].u_window.tap_pixel[12]$_DFF_PN0_/D

The 36 ps gain over 1.1 comes from a neighbouring reset net that the ECO's
router moved, not from the change (``e1_e5_beam_off.rst``, section Timing
before and after).

The project's checks
--------------------

=============================  ============================================================
Check (E6)                     Result
=============================  ============================================================
scan shift                     5 chains of the ECO'd partition (chain 0 of 479 flops) and
                               26 of the top
four-state simulation          1,201 checks on the ECO'd netlists and 1,201 on the patched
                               RTL's synthesized netlists
census                         both ECO'd netlists with and without supplies, both GDS
hold-buffer share              3.00% of the ECO'd partition (683 buffers, project's count)
top layout                     outline, channels and 564 and 576 feed points with the ECO'd
                               partition's view
floorplan                      40 of 40 checks of the partition
endpoint comparison            PASS, 1.1's endpoints held to their slack
=============================  ============================================================

Release 1.1's lane passed its 19 steps as in C10 and T9, and the
record-rows step found every configuration's rows in ``runs/signoff.csv``,
which this run rewrote and which is committed as it left it. ``make
handoff`` then ran on the same build, and wrote both releases' sets. Its
manifests are ``c11_handoff_manifest.txt``, ``t10_handoff_manifest.txt``,
``e6_bpc_quad_handoff_manifest.txt`` and ``e6_bpc_top_handoff_manifest.txt``.

What was not checked
--------------------

Signoff does not check DRC and LVS inside the kit's SRAMs or the density
rules, and its power leaves out glitch power. The floorplan check of the
ECO'd partition reads 1.1's floorplan and placement databases, which the
ECO leaves as they are, so its scan and clock checks do not see the four
new flops; ``eco.tcl`` and the shift simulation of the ECO'd netlists
check those.
