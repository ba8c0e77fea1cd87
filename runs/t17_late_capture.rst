T17: the advance register clocked late
======================================

Release 2.2's top (T15c, and the clean-checkout run of commit c5e37b2) has
+0.048 ns of setup at 8.0 ns, below the project's target of +0.10 ns, on
the position reference's advance: ``sample_time`` or ``pos_step_delayed``
through the 34 x 34-bit Booth rows and their base row to
``reference_advance``. Four ECO versions on T15's routed database moved it
from -0.103 ns to +0.048 ns, and T15d, a single ``sg13g2_buf_2`` ahead of
the advance register's clock gate, gained only 0.013 ns through the ECO's
reroute (``t15_top_layout.rst``). T17 moves the useful skew into the clock
tree stage, where placement and repair still follow it, and lets the ECO's
sizing round run whenever setup is under its margin. It is a working build
of the top on C14's partition views, from T15's placed database, so only
the clock tree stage and the stages after it ran again.

Cause
-----

In T15c the advance register's clock, through ``u_advance_gate``, reached
its flops at 3.186 ns and the launch at ``sample_time[9]`` at 3.584 ns, so
the 32-gate product lost 0.4 ns of a cycle that it could not spare. The
paths from ``reference_advance`` to ``err``, ``dif`` and ``pos_ref_quarters``
had 0.76 ns left (T15d). The tree stage already clocks the reset synchronizer and the
stripe segment's registers 0.35 ns early, so it gained the other direction:
``late_capture_gates`` in ``flow/bpc_top/clock.tcl`` names the advance's
gate, and after the balance the stage puts buffers in series ahead of the
gate's clock pin until its 34 flops lie ``late_capture_delay`` (0.25 ns)
after the mean of the top's flops, which leaves most of the 0.76 ns of the
paths from the register. Sign-off bounds the skew of port registers at 0.5 ns in functional
mode and that of every register at 1.2 ns (3% of 40 ns) in shift mode. The
advance register is no port register, so only the second bound applies::

   [INFO FLW-0321] late_capture_0: 2.717 ns to 3.015 ns (target 2.997) through 3 buffers
   [INFO FLW-0351] 34 registers below u_predictor.u_advance_gate/u_cell at 3.723 ns, target 3.706 ns

The stages
----------

==========================  =====================  =====================
Stage, 8.0 ns               T15 (release 2.2)      T17
==========================  =====================  =====================
clock tree, after repair    +0.054 / +0.044        +0.054 / +0.044
global route (overflow 0)   +0.071 / +0.016        +0.141 / +0.016
route, extraction           -0.494                 -0.490
ECO, placed estimate        +0.136 / +0.081        +0.139 / +0.080
ECO, after the reroute      -0.103                 +0.053
ECO, after sizing           +0.048 (T15c)          +0.152 / +0.081
==========================  =====================  =====================

Figures are the flow's worst setup at the slow corner and hold at the fast
one. After the tree, repair brings every path to its 0.1 ns margin, so the
two runs read alike there. At global route the advance paths read +0.231
ns (T15: +0.071 ns), and the worst became the base, ``expected_time_negated``
or ``pos_step`` to ``advance_base``, at +0.141 ns.

After the ECO's reroute the worst path was no longer the advance but the
core reset's recovery into the position reset synchronizer, +0.053 ns.
A ``sg13g2_buf_1`` left by an earlier repair on the reset's fan-out drove
198 fF at 1.25 ns of slew and took 0.96 ns. The ECO's sizing round had run
only when setup failed, so it did not run here. It now runs whenever setup
is under its own margin of 0.15 ns (``flow/bpc_top/eco.tcl``). Its one
pass resized that buffer and read +0.152 ns on the extraction::

   [INFO FLW-0195] setup 0.053 ns after the reroute, sizing on the extraction
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0196] sizing pass 1: worst setup slack 0.152 ns on the extraction

The route had no violation and no antenna violation, and the ECO added
2 hold buffers in its last round (999 in the top, 2.87% of its cell area).

Sign-off and flat timing
------------------------

Signoff ran on T17 with C14's partition runs: every check of
``bpc_top_125``, and the timing, electrical, power and IR checks of
``bpc_top``.

=====================  =============================  ==============================
Figure                 ``bpc_top`` (8.51 ns)          ``bpc_top_125`` (8.0 ns)
=====================  =============================  ==============================
setup slow/typ/fast    +0.737 / +3.172 / +3.773 ns    +0.227 / +2.662 / +3.263 ns
hold slow/typ/fast     +0.177 / +0.117 / +0.081 ns    the same
shift hold, fast       +0.053 ns                      +0.053 ns
IR drop                0.095% VDD, 0.088% VSS         0.101% VDD, 0.093% VSS
power                  160.44 mW                      170.12 mW
checks                 11 run, all pass               all pass but ``levels`` and
                                                      ``record``
=====================  =============================  ==============================

T15c read +0.558 / +0.048 ns of setup and release 2.0 (T12) +0.752 /
+0.242 ns. The top's worst setup path is now the base, ``pos_step[23]`` to
``advance_base[29]``. ``levels`` and ``record`` fail on a working build by
their nature, as for T15c: the partition's report predates the top's RTL
change, and the run compares its figures with T13's recorded rows. DRC,
LVS, antenna, gate-level simulation and mutants pass at 8.0 ns, with the
same survivors as T15c (14, 18, 36 and 98).

Flat timing on T17 passes at both grades, in functional and shift mode:

==========================  ====================  ====================  ====================
Flat timing                 T15c                  T17                   release 2.0 (T12)
==========================  ====================  ====================  ====================
setup, 8.51 ns              +0.558                +0.661                +0.661
setup, 8.0 ns               +0.048                +0.151                +0.151
hold, slow / fast           +0.145 / +0.079       +0.177 / +0.081       +0.185 / +0.070
shift setup, 8.0 ns SDC     +6.850 (T16)          +6.782                +6.986
shift hold, fast            +0.051                +0.053                +0.070
room on ``phase_in``        0.463                 0.467                 0.364
least room                  0.296 (``scan_out``)  0.165 (``scan_out``)  0.339 (``scan_out``)
sample gate, 8.0 ns         +3.817                +3.865                
==========================  ====================  ====================  ====================

After routing, the advance register's clock lies further out than the
stage's target. Sign-off's timing of ``bpc_top_125`` puts the 34 flops at a
mean of 3.635 ns and at most 3.690 ns at the slow corner, 0.332 and 0.387 ns
after the mean of the top's ``clk`` registers (3.303 ns), and 0.155 and
0.177 ns after it at the fast corner. The flow's own clock report does not
show the group's offset.

The worst flat setup path at both grades is now the partition's own,
``u_timebase.lookup_time[14]`` to ``g_beam[0].u_window.tap_pixel[22]`` at
+0.151 ns at 8.0 ns in every copy, as in release 2.0. The advance reads
+0.24 ns, the base +0.23 ns and the paths from the advance to ``dif``
+0.50 ns, on the top's own extraction at 8.0 ns. The room on ``scan_out``
(``u_quad0/scan_out[1]``, latest top's side 4.035 ns against the 4.2 ns
budget) is 0.131 ns less than in T15c. That pin feeds the top's
``scan_out[1]`` port across the die. In T15c it drove the 0.58 pF wire
alone, at 1.82 ns of slew, and in T17 the ECO's repair put a ``buf_8``
(``wire21624``) beside it, so the top's side of the pin now carries that
buffer and its 0.48 pF. It passes the 0.15 ns rule by 0.015 ns and is
below release 2.0's 0.339 ns.

The project's own checks of the top pass on T17: the scan shift through
all 26 chains, the four-state simulation (1,201 checks), the census of both
final netlists and the GDS, the hold-buffer share (999 buffers, 2.87% of
the top's cell area), the top's layout check (0 of 7 failed), the spares
(142 in 6 groups) and the outline and pins against release 1.2's record.

What was not run
----------------

T17 is a working build: it started from T15's placed database rather than
a clean checkout, and its ``bpc_top`` run at 8.51 ns left out the function,
layout, DRC and LVS checks, which the 8.0 ns run made on the same GDS. A
``make signoff`` from a clean checkout of the commit that carries it has
not run.
