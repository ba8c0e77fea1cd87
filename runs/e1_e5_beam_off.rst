Runs E1 to E5: the beam_off ECO on release 1.1's partition
===========================================================

The ECO adds ``BEAM_OFF`` (specification, section Functional ECO beam_off)
to release 1.1's final partition. All five runs worked in the working build
of commit ab469a3, whose 1.1 databases are those of the release build
(runs C10 and T9), with the ECO's files as they stood at each run. The
patched RTL gives 20,672 cells at synthesis against 1.1's 20,049, since ABC
maps the whole partition again; its netlist serves equivalence alone.

What the runs decided
---------------------

**E1** tapped each configuration input for the decode and the load
multiplexers on the net nearest the new cells. ``cfg_addr[8]``'s tapped net
also feeds the delay table's pending registers, the partition's longest
input paths. Its load rose from 0.258 to 0.287 pF, and in the flow's timing
at 8.0 ns::

   before  +0.099  cfg_addr[8] -> u_fetch.delay_pending_data[2]$_DFFE_PN0P_/D
   after   -0.012  cfg_addr[8] -> u_fetch.delay_pending_data[2]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Repair holds every net of 1.1, so it could not win this back. **E2** puts a
``sg13g2_buf_1`` beside each tapped net's driver, and the worst setup slack
in the flow's timing went back to +0.057 ns (1.1: +0.053 ns). E2 was
signed off with 1.1's port budgets as a preview: every check of
``bpc_quad_beam_off`` passed but ``record``.

**E3** took the port budgets that run F1 measured (``phase_in`` 1.55 ns,
``stripe_seg`` 3.25 ns, ``rst_n`` 2.85 ns, from 1.5, 2.5 and 2.5 ns).
Sign-off's slack check of ``bpc_quad_125_beam_off`` then failed::

   fail setup/func/slow_1p08V_125C: -0.34713 ns (at least 0), stripe_seg[4] to
        u_fetch.offset_address[6]$_DFF_PN0_/D; 5 of 4976 endpoints miss, by 1.241 ns in all

The path starts with the pin's hold buffer, a ``buf_1`` that drives the
0.2 pF wire into the partition (1.16 ns), and its register is clocked
0.44 ns ahead of the partition's mean. **E4** released the cells of the
``stripe_seg`` input cone and sized them up where they had room in place.
``stripe_seg[5]``'s buffer stood between two cells, went back to its size,
and kept the miss (-0.330 ns in the flow's timing). **E5** holds such a cell
at its size and runs a second pass, which sized four more cells of the cone
and cleared it (+0.244 ns in sign-off).

The edit of E5, from the logs (``FLW`` lines are the ECO script's)::

   [INFO FLW-0617] BEAM_OFF clock: leaf beam_off_clock_net with 4 sinks on clock_balance_265_net
                   with 2 sinks, arrival 2.506 ns, output registers 2.475 ns
   [INFO FLW-0621] scan_in[0]: 475 flops, now 479, ahead of g_pair\[0\].u_row_buffer.returned_empty$_DFF_PN1_
   [INFO FLW-0166] 60 nets changed, 24 wires removed
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0623] 6 cells of the stripe_seg input cone sized up in place
   [INFO FLW-0166] 18 nets changed, 0 wires removed
   detailed-route violations 0
   antenna violations 0 (after 2 repair rounds)

The new leaf hangs on the parent of the output registers' own leaf, which
has 2 sinks after it. The ECO's cells, by the edit and repair reports:

===========================  =====  ==============================
Cells                        Count  Step
===========================  =====  ==============================
decode, 2 and 3 inputs       6      edit
taps (``buf_1``)             15     edit
flops, multiplexers, gates   12     edit
reset and scan buffers       2      edit
clock leaf (``buf_8``)       1      edit
hold buffers                 3      repair
antenna diodes               8      edit 4, repair 4
===========================  =====  ==============================

Frozen figures
--------------

From sign-off's ``frozen`` check of E5 (both grades read the same):

============================  ==========  ==========
Figure                        Partition   Top
============================  ==========  ==========
cells added                   39          0
cells removed                 0           0
cells moved                   0           0
cells resized                 6           0
nets rerouted                 201         0
============================  ==========  ==========

signoff leaves the antenna diodes out of ``cells_added``. The six resized
cells are those of the ``stripe_seg`` cone. Sign-off counts 201 nets
rerouted where the ECO's router was given 78, because the detailed router
also moves the wires of neighbouring nets.

Timing before and after
-----------------------

Release 1.1 is runs C10 and T9. The partition's figures after the ECO are
judged against the corrected budgets, so they are not comparable to 1.1's
path by path:

===============================  ======================  ======================
Sign-off, slow corner            1.1 (C10, T9)           after the ECO (E5)
===============================  ======================  ======================
``bpc_quad`` setup / recovery    +0.715 ns               +0.672 ns (recovery,
                                                         ``rst_n``)
``bpc_quad_125``                 +0.205 ns               +0.162 ns (recovery,
                                                         ``rst_n``)
``bpc_quad`` hold, fast          +0.092 ns               +0.092 ns
power, 8.51 / 8.0 ns             35.17 / 37.34 mW        35.21 / 37.38 mW
IR drop VDD, 8.51 / 8.0 ns       0.287% / 0.305%         0.288% / 0.306%
===============================  ======================  ======================

The project's endpoint comparison (``eco/beam_off/compare_slacks.py``) held
the 14,762 endpoints of the start to their slack in the flow's timing at
8.0 ns, with the corrected budgets on both sides. No endpoint lost more than
20 ps to end below 0.15 ns, and the worst setup slack went from -0.410 ns
(the start under the corrected budgets) to +0.057 ns. The largest losses
that ended below 0.3 ns, all explained:

==================================================  ===========  ===========================
Endpoint                                            Loss         Cause
==================================================  ===========  ===========================
``u_fetch.u_delay_table/u_macro/A_ADDR[7]``, hold   0.201 ns     the sized ``stripe_seg`` cone
                                                    (+0.262)
``g_pair[0].u_row_buffer.returned_empty`` SCD,      0.177 ns     its scan link now comes from
hold                                                (+0.195)     the last ``BEAM_OFF`` flop
``g_beam[2].u_window.tap_pixel[1]``, setup          0.041 ns     wires moved beside the new
                                                    (+0.269)     nets
==================================================  ===========  ===========================

Sign-off of E5
--------------

All four ECO configurations give SIGNOFF PASS in the working build: the
partitions with 30 checks (levels not applicable), the tops with 32. Worst
slack by corner (setup or recovery, whichever is lower; hold):

========================  ================================  ==============================
Configuration             setup, slow / typ / fast (ns)     hold, slow / typ / fast (ns)
========================  ================================  ==============================
bpc_quad_beam_off         +0.672 / +2.415 / +3.051          +0.180 / +0.138 / +0.092
bpc_quad_125_beam_off     +0.162 / +1.905 / +2.541          +0.180 / +0.138 / +0.092
bpc_top_beam_off          +0.955 / +2.829 / +3.543          +0.274 / +0.156 / +0.079
bpc_top_125_beam_off      +0.445 / +2.319 / +3.033          +0.274 / +0.156 / +0.079
========================  ================================  ==============================

The partition's worst path is now the reset's recovery into
``u_fetch.offset_address[6]``, with ``rst_n`` at its corrected 2.85 ns
budget. IR drop: partition 0.288% / 0.172% (VDD / VSS) at 8.51 ns and
0.306% / 0.183% at 8.0 ns, top 0.096% / 0.109% and 0.103% / 0.116%. Power:
partition 35.21 and 37.38 mW, top 167.7 mW at 8.0 ns. The top's figure at
8.51 ns, 166.8 mW, is not a true one: its run came last and its levels
check took the 8.0 ns partition run, the latest that passed on the same
GDS and RTL, so it counted that run's power. ``make signoff`` runs each top
right after its own grade's partition, as 1.1's order did.

Every project check of the ECO's lane passed on E5: scan shift through the
partition's 5 chains (chain 0 of 479 flops) and the top's 26, four-state
simulation of the ECO'd netlists and of the patched RTL's synthesized
netlists, census of both ECO'd netlists with and without supplies and of
both GDS, hold share (3.00% by the project's count), the top's layout check with the new view,
the partition's floorplan check, and the endpoint comparison.

Flat timing across both levels, before (run F1, release 1.1) and after:

==================  ========================  ========================
Flat timing         1.1 (F1)                  after the ECO (E5)
==================  ========================  ========================
8.51 ns, setup      +0.530 ns                 +0.566 ns
8.0 ns, setup       +0.020 ns                 +0.056 ns
hold, slow / fast   +0.142 / +0.057 ns        +0.140 / +0.057 ns
shift, 8.51 / 8.0   +7.695 / +7.185 ns        +7.695 / +7.185 ns
==================  ========================  ========================

The worst flat path at 8.0 ns is still the reset's recovery from
``u_reset_sync.stages[1]`` through ``u_quad3/rst_n``, now into
``u_fetch.offset_address[6]`` (+0.056 ns, top's side 2.849 ns, partition's
side 2.904 ns). The window lookup inside each partition follows at
+0.057 ns. No flat margin is thinner than 1.1's.

The 36 ps gain comes from a rerouted neighbour, not from the change.
``scripts/flat_endpoints.sh`` reported both endpoints in a flat session at
8.0 ns (slow corner) on 1.1's and on E5's layouts
(``e5_flat_endpoints.txt``). F1's worst endpoint,
``u_fetch.offset_word[14]``, takes the reset through ``place5571``, a
``buf_2`` that drives five reset pins on ``net5571``. The ECO did not change
that net, but the detailed router moved its wires beside the new nets, and
its load fell from 0.262 to 0.242 pF:

==============================================  ========  ========
Reset path into ``offset_word[14]`` (ns)        1.1       E5
==============================================  ========  ========
``coefficient_table_crossing_1146725`` delay    0.412     0.425
``place5571`` delay                             0.759     0.703
slew at ``RESET_B``                             0.849     0.794
library recovery time                           0.497     0.480
slack                                           +0.020    +0.066
==============================================  ========  ========

The crossing buffer's own net kept its wires but its load rose from 0.274
to 0.291 pF by coupling to the new ones, which costs ``offset_address[6]``
15 ps (+0.071 to +0.056 ns). A later reroute near ``net5571`` can take the
gain back, so the reset's recovery into ``u_quad3`` stays the thinnest flat
path at 8.0 ns whichever of its endpoints leads.

What failed on the way
----------------------

* E1's taps cost the configuration inputs 0.11 ns (above).
* E3's corrected budgets failed the partition at 8.0 ns, and E4's sizing
  left one bit (above).
* signoff's frozen check of the top read the start DEF with the flow
  platform's LEF, whose via rules are named ``viagen56`` and ``viagen67``,
  and stopped (``ODB-0167``, ``ODB-0421``). The layout was built on the kit's
  LEF, whose rules are ``viaTop1Array`` and ``viaTop2Array``. The top's ECO
  configurations name the kit's LEFs under ``[platform]``.
* The early check of the patched partition failed ``sdc`` in shift mode,
  whose SDC still held 1.1's budgets. The budget patch corrects both SDCs.
* A first make of the patched copy left out a patch that was added later,
  because a new content stamp is dated at the epoch. The patches are now
  listed by name, so a missing one stops make; in a working build the copy
  is made again by removing ``build/beam_off/root/.done``.

The ECO'd partition after routing is ``bpc_quad_beam_off_route.png`` (made
with ``scripts/layout_picture.py``, which colours no ECO cell of its own).

Not checked here: the floorplan check of the ECO'd partition reads 1.1's
floorplan and placement, which the ECO leaves as they are, so its scan and
clock checks do not see the new flops; ``eco.tcl`` checks those (FLW 617 to
622), and so does the shift simulation of the ECO'd netlists.
