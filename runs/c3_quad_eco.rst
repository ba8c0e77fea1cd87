C3: the partition rebuilt, clock checks in the ECO, and a second ECO round on sign-off's parasitics
====================================================================================================

The build folder was empty at the start, so the partition went through every
stage again from synthesis (``make quad-final``, then ``make
quad-eco-repair``), on eight threads. Its tree, global route and detailed
route stages ran at the same time as the top's placement, tree and a trial
global route on eight threads of their own, which made them slower than in
run C2 (tree 2,365 s, detailed route 2,354 s, against 1,320 s and 922 s).

Synthesis, placement and scan reproduced C2; the tree, global route and
detailed route gave C2's figures to the picosecond:

===============================  ==========  ==========  =============  ==============  ========
Stage (flow's own timing)        setup slow  setup fast  hold slow      hold fast       overflow
===============================  ==========  ==========  =============  ==============  ========
tree (placement estimate)        +0.123      +2.338      +0.058         +0.041
global route                     +0.180      +2.472      +0.117         +0.069          0
detailed route (in-session RCX)  +0.775      +3.304      -0.650         -0.280
===============================  ==========  ==========  =============  ==============  ========

Hold buffers: 270 (1.22% of cell area) after the tree, 519 (2.32%) after
global route. Detailed route: no router violations, no antenna violations
after one repair round.

Constraints read after the parasitics
-------------------------------------

The port budgets of the SDC count from a register near the mean clock
arrival, which the SDC chooses while it is read. The stages after the tree
read the SDC right after the database, before any parasitics were loaded,
so the reference register was chosen on timing without wires. The tree stage
already read it after its estimate. Every later stage (global route, route,
ECO, hand-off, and the views) now reads the SDC once its parasitics are
loaded. In C2 the configuration bus had failed sign-off's setup by 1.185 ns;
with the same tree and routes it no longer appears among sign-off's misses.

Clock checks and mending in the ECO
-----------------------------------

``flow/lib/clock_checks.tcl`` reports, at every stage from global route on,
the registers further than 0.5 ns from the mean clock arrival (sign-off
counts every register as a port register, through the scan enable) and the
clock pins with over 150 ps of slew at the slow corner (sign-off's limit is
at the typical corner, so this is stricter). After global route of C3 it read
7 registers up to 0.590 ns early and 9 clock pins up to 424 ps, the same
registers and pins that failed sign-off in C2.

The ECO now mends them before its reroute: registers more than 0.4 ns from
the mean hang, net by net, where their arrival comes to the mean; a clock
buffer that drives a pin over the slew limit gets one size larger, and a pin
still over it hangs on a buffer beside it. The first attempt stopped in
detailed routing (DRT-0222, 25 leaf buffers whose every register had moved
had no loads left); idle buffers are now removed after the mending. The
second attempt made 28 clock edits and removed 24 idle buffers.

========================================  ====================  ======================
ECO, first round                          before                after (in-session)
========================================  ====================  ======================
registers over 0.5 ns from the mean       1 (0.580 ns)          0 (worst 0.439 ns)
clock pins over 150 ps (slow)             0 (worst 70 ps)       0 (worst 69 ps)
SRAM clock lead, slow (ns)                -0.13 to +0.09        -0.58 to -1.13
router / antenna violations                                     0 / 0 (2 antenna rounds)
hold buffers                              519 (2.32%)           697 (3.08%)
========================================  ====================  ======================

The first round took 2,854 s.

The flow's timing against sign-off's
------------------------------------

The hand-off stage's own report on the first round's database read setup
+1.080 ns and hold +0.093 ns at the slow corner, exactly as in C2, and
``signoff run signoff/bpc_quad.toml --only timing`` read setup -1.1875 ns
(u_fetch.round_slot[2] to the coefficient table's A_ADDR[2], 21 endpoints),
hold -0.247 ns on shift links into u_fetch's pending-write registers
(13 endpoints), one SRAM input slew of 0.624 ns (limit 0.595), and two
capacitance misses (an input buffer at 317.9 fF against 300, the delay
table's A_DOUT[3] at 67.2 fF against 64). The clock checks passed there.

A fresh OpenROAD session on the same database that reads the written SPEF
back (read_spef) reads the same setup path at -0.678 ns, with sign-off's path
and cells; the rest of the gap is sign-off's slow-corner extraction, which
scales the kit's nominal rules by 1.12 in capacitance (0.88 at the fast
corner). Why the session that extracts in place reads 1.8 ns better than the
SPEF read back was not found. The flow now extracts, writes the SPEF and
reads scaled copies at each corner (``flow/lib/parasitics.tcl``); with them
the second round's session read setup -1.336 ns and hold -0.278 ns before its
repair, within 0.15 ns of sign-off.

Second ECO round
----------------

``make quad-eco-repair`` (``flow/lib/eco_repair.tcl``) reads the first
round's database and the scaled extraction, repairs capacitance and slew with
margins of 20% and 10%, setup with 0.1 ns and hold with 0.05 ns (scan
controls free), and routes the level again (``flow/lib/reroute.tcl``).

It took 3,415 s, most of it in detailed routing and two antenna rounds.

=============================================  ===============  ================
Second round (scaled extraction read back)     before           after
=============================================  ===============  ================
setup slow / fast (ns)                         -1.336 / +2.449  -0.318 / +2.524
hold slow / fast (ns)                          -0.278 / -0.100  +0.153 / +0.003
registers over 0.5 ns from the mean            not reported     22 (0.666 ns)
clock pins over 150 ps (slow)                  not reported     5 (308 ps)
router / antenna violations                                     0 / 0
hold buffers                                   697 (3.08%)      716 (3.16%)
=============================================  ===============  ================

Setup repair stopped at the clock gate of the delay table's pending write
(``u_fetch.u_delay_pending_gate``), whose enable comes from ``cfg_addr``
straight from the partition's pins with 4 ns of budget, while the gate
itself is clocked near the root. This round did not run the clock mending
of the first, so the registers that the first round had mended on its own
extraction are outliers again on the scaled one. Running the mending in this
round is the next step.

Sign-off
--------

``signoff run signoff/bpc_quad.toml -j 6 --record`` on the final database of
the second round (excerpt in ``c3_signoff_bpc_quad.txt``) gave SIGNOFF FAIL
with 23 checks passed. DRC (1,196 s), LVS, antenna, routing, macros, grid,
placement, IR drop (0.17%, fed over the TopMetal1 pins), power (34.46 mW),
equivalence, crossings, coverage, mutants and the bench passed. What failed:

================  ===========================================================
Check             Miss
================  ===========================================================
slack             setup -0.271 ns, cfg_addr[8] to the pending-write clock gate, 3 endpoints, TNS -0.385 ns; hold met (+0.028 ns fast)
clocks            port skew 0.627 ns (17 registers), clock slew 222 ps at typical (3 pins)
electrical        delay table A_ADDR[4] and [1] slew 0.729 ns against 0.595
structure         cfg_data[63:48] unread (16 inputs); now listed under allow with its reason
gatesim           every run from seed2 and seed3, on both netlists
================  ===========================================================

The gate-level failures come from the top's RTL that wraps the partition in
the bench. Verilator starts every register at random; where the top's reset
synchronizer starts at 00, the core reset is low from time 0 and never has a
falling edge, so the top's registers behind clock gates that are closed
during reset (front end, predictor, accumulators) keep their random start.
The phase accumulators then saturate, the coefficient lookup reads entries
that were never written, and every beam reads 00. The RTL alone fails the
same 24 runs under Verilator's random start. The partition's own registers
reset in every run. Opening the clock gates while the core reset is asserted
is the candidate fix, an RTL change of the top not made in this run.

Second round with the clock mending (C3b)
-----------------------------------------

The second round then ran again with the mending of the first before its
repair (16 clock edits, 19 idle buffers removed) and a slew margin of 30%
(``make quad-eco-repair``, 3,480 s in all). The full sign-off run on its
final database (excerpt now in ``c3_signoff_bpc_quad.txt``) passed the clock
checks and the structure check, and left three checks open:

==========================================  =================  ====================
Sign-off                                    C3                 C3b
==========================================  =================  ====================
setup slow (ns), endpoints, TNS             -0.271, 3, -0.385  -0.665, 8, -1.632
hold slow / typ / fast (ns)                 +0.189 / +0.088    +0.136 / +0.078
                                            / +0.028           / +0.026
port skew (ns, at most 0.5)                 0.627              0.395
clock-pin slew, typical (ps, at most 150)   222                87
slew misses                                 2 SRAM address     5 pins, worst 2.887
                                            pins               ns against 2.507
DRC, LVS, antenna, routing                  clean              clean
IR drop                                     0.17%              0.18% (1.89 mV)
power (mW)                                  34.46              34.45
hold buffers (``scripts/hold_share.tcl``)   3.16%              3.11%
census of final netlist and GDS             PASS               PASS
==========================================  =================  ====================

Before its reroute the round had met setup to -0.297 ns (the clock gate);
the reroute lengthened the coefficient table's address nets and gave back
0.4 ns there, with a 2.9 ns slew on one of them. The repair margin does not
cover what a full reroute moves. The mutants check passes with survivors 33
(the coefficient table's enable stuck at 1) and 93 (row buffer 1's write
enable never reset), which still need better tests.
