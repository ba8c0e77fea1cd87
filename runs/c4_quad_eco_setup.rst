C4: a third ECO round on the partition for setup and slew
==========================================================

Run C3b had left the partition with setup at -0.665 ns, all of it on the
coefficient table's address, and five slews over their limit. Its repair had
met -0.297 ns on the scaled extraction before the full reroute, and the
reroute lengthened the address nets again. The path shows the cause, with
weak gates on long wires:

::

     1  194.7899    2.8832    1.1078    9.2491 ^ _24917_/Y (sg13g2_o21ai_1)
     1   70.2256    0.4579    0.9627   10.2118 ^ u_fetch.u_coefficient_table/wire7405/X (sg13g2_buf_1)
                                       -0.6648   slack (VIOLATED)

The third round (``make quad-eco-setup``, ``flow/lib/eco_setup.tcl``) reads
the rerouted partition's own extraction, scaled per corner, repairs slew with
a 50% margin and capacitance with 30%, setup with a margin of 0.45 ns (above
the 0.37 ns that C3b's reroute cost), and hold, then routes the level again.
The hand-off stage now starts from this round.

==================================  ==============  ==============
Setup, slow corner                  C3b             C4
==================================  ==============  ==============
flow, before the round              -0.796 ns       (same database)
flow, after repair, before reroute  -0.297 ns       -0.317 ns
flow, after reroute                 -0.796 ns       -0.461 ns
sign-off                            -0.665 ns       -0.333 ns
sign-off TNS, endpoints             -1.632 ns, 8    -0.762 ns, 4
==================================  ==============  ==============

The repair stopped at -0.317 ns on two endpoints: the delay table's
pending-write clock gate, whose enable is decoded from ``cfg_addr`` with
4 ns of budget and whose clock pin is reached 1.3 ns before its registers,
and the coefficient table's address from ``phase_in``. The reroute then cost
0.14 ns. The round's detailed route ended with no violations and no antenna
violations after two repair rounds.

Sign-off of C4
--------------

``signoff run signoff/bpc_quad.toml -j 4 --record`` ended SIGNOFF OPEN with
26 checks passed, and slack and electrical open (excerpt in
``c4_signoff_bpc_quad.txt``):

==========================  ====================================  ===============================
Check                       C3b                                   C4
==========================  ====================================  ===============================
setup, func, slow           -0.665 ns (8 endpoints)               -0.333 ns (4 endpoints)
setup, func, typ / fast     +1.528 / +2.512 ns                    +1.603 / +2.563 ns
hold, func, slow/typ/fast   +0.136 / +0.078 / +0.026 ns           +0.081 / +0.067 / +0.014 ns
shift setup / hold          +25.88 / +0.026 ns                    +27.22 / +0.014 ns
slew                        5 pins slow, 1 typical                25 pins slow, 3 typical
port skew, clock slew       0.395 ns, 87 ps                       0.408 ns, 80 ps
DRC, LVS, antenna           0, clean, 0                           0, clean, 0
IR drop VDD / VSS           0.18%                                 0.159% / 0.167%
power (workload, slow)      34.45 mW                              34.58 mW
gatesim                     fails from seed2 and seed3            24 of 24 pass
==========================  ====================================  ===============================

The gate-level runs pass since the bench's reset sequence gives every
asynchronous reset a falling edge from a random start (commit 743840c). The
slews got worse: the worst is again the input of a buffer that repair put on
the address wire (``wire7407``, 2.986 ns against 2.507), and three SRAM pins
of the row buffers are over 0.476 ns at the typical corner. Each full reroute
moves these nets by more than the margins allow.

What limits setup
-----------------

``phase_in`` comes from the top's accumulators with 1.5 ns of budget and runs
through the phase plus offset sum to the table's address in the same cycle,
and the table is clocked about 0.5 ns before its registers for its input
hold. Three rounds on the routed partition (C3, C3b, C4) each met more
before their full reroute than after it. Incremental routing, which would
keep the repaired wires, stopped at the router's own off-grid jogs at the
SRAMs' pins in C3 (DRT-1010, then DRT-0206). Setup and slew stay in
``signoff/pending`` with C4's figures.

Not done in this run: the round's log was written twice over for its first
ten minutes, since a second make started the same stage at 02:24 and was
stopped at 02:33 before its reroute finished; the database, the reports after
the reroute and the extraction come from the first run alone, and the
repair's reports of both runs were the same.
