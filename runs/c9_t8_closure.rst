Runs C9 and T8: the last three faults of the 125 MHz grade
============================================================

After C8 and T7b (``c7_t7_grade.rst``) three faults stood between the grade
and a clean-checkout sign-off. The partition's ECO rounds left a slew over
the limit on the coefficient table's address and clock pins over 150 ps at
the typical corner, and the top's shared increment missed 8.0 ns by 0.225 ns
once routed. C9 reruns the partition's three ECO rounds on C8's routed
database (working build, outside make, since ``route.odb`` does not change),
and T8 builds the top from placement on C8's partition views. None of these
layouts is signed off. The figures are signoff's own checks run alone
(``--only slack,electrical,clocks``) on each final database.

Slew on the coefficient table's address
---------------------------------------

C8 failed signoff's electrical check on six pins of three nets, all of the
same shape::

   max slew
   Pin                                     Limit     Slew    Slack
   u_fetch.u_coefficient_table/wire7422/A    2.507    3.121   -0.613 (VIOLATED)
   _24983_/Y                               2.507    3.117   -0.610 (VIOLATED)
   u_fetch.u_coefficient_table/wire7499/A    2.507    2.919   -0.412 (VIOLATED)

``_24983_`` is an ``sg13g2_o21ai_1`` at (424, 1013) um, the last gate of one
table address bit, above the coefficient table (y 933.7 to 998.0 um). Its
load is a crossing buffer in the passage east of the table, below it. The
routed net was long but within the limit. The first ECO round's
``repair_design`` put a wire buffer on the straight line to that load, and
legalization placed it at (505, 918) um, below the table. The net from the
gate to the buffer then ran east through the passage and back west, 0.211 pF
on an ``o21ai_1``. The estimate that repair had worked from saw a straight
wire over the table.

The first fix moved every new cell whose driver lies across a wall back to
its driver's side, in the same column. C9a kept the slew (6 pins, 3.1 ns),
with the buffers below the table again. A second try (C9b) moved them to the
mouth of the passage on the driver's side instead, and a query of its first
round's database showed why neither held::

   north 4.8 1009.36 864.96 1168.02 insts 2831
   _24983_ 424.32 1013.04 group north
   u_fetch.u_coefficient_table/wire7422 787.2 918.54 group -

The rows above the table belong to the north fence, and the new buffer had
not joined it, so legalization pushed it out of the fence to the nearest free
row, below the table. In C9c each such buffer went beside its driver and
into the driver's fence. The first round's two buffers stayed there, and the
slew misses fell to one net (2 pins, 2.998 ns). Its buffer came from the
second round and stood, as repair had put it, in the halo between the table
and the fence, so it counted neither as across the wall nor as in the
fence. C9d added a new cell standing in its driver's fence to that fence,
which did not catch it either, and was stopped in its third round. Counting
the halo as part of the wall (C9e) kept that buffer beside its gate (signoff
was not run on C9e), but the
third round then read -1.489 ns (TNS -68.6 ns) after routing, against
+0.134 ns estimated::

   phase_in[17] (in)                              0.171   0.546   0.430   4.573
   hold7512/X (sg13g2_dlygate4sd3_1)              0.180   1.140   1.599   6.171
   input946/X (sg13g2_buf_1)                      0.024   0.174   0.550   6.721
   ...
   u_fetch.whole_delay[0]$_DFF_PN0_/D                                    11.071

   hold7512 sg13g2_dlygate4sd3_1 512.16 918.54 group -
   input946 sg13g2_buf_1 511.2 1164.24 group north
   pin 512.06 1174.78

Hold repair had put a delay cell on the port's net at its pin, above the
north fence and outside the core. A buffer on a port's net is never adopted
into a fence, so legalization took it to the nearest row outside the fence,
below the table, 250 um from the pin and from its load. The worst path of
C9b's second round also ran through a delay cell on a ``phase_in`` port's net
(0.918 ns), most likely the same case, though its place was not queried. The fix (``flow/lib/reroute.tcl``, 555eab4) brings every new cell
inside the core and adds it to the fence it then stands in. With it the
second round read +0.043 ns after routing (C9f), the first time it stayed
positive, and signoff passes slack, electrical and clocks at both grades.

Clock-pin slew
--------------

C8's first ECO round mended the clock pins on estimated wires to 0.149 ns at
the slow corner, and its routed extraction read 0.210 ns on 12 pins. The
worst net runs from a crossing buffer in the passage at x = 822 um to three
registers at x = 35 to 45 um, about 800 um, and the router put twelve antenna
diodes on it, which no estimate sees. The second round now mends again on the
first round's extraction. A pin still over the limit hangs on a buffer of its
own beside it even when that makes its arrival later, as long as the arrival
stays within 0.4 ns of the mean (``hang_clock_pins`` with a limit). In the
first try the hang was refused, because it brought the arrival no nearer the
mean (``eco_round2_slew_2: target 2.634 ns, kept at 2.704 ns``).

======================================  ==========================  ==========================
Partition, 8.0 ns, slow corner          C8                          C9f
======================================  ==========================  ==========================
second round, routed (flow)             -0.335 ns                   +0.043 ns
final (flow)                            +0.048 ns                   +0.053 ns
clock-pin slew after routing (flow)     0.210 ns, 12 pins over      0.144 ns, none over
signoff clocks                          fail, 10 pins over 150 ps   pass
                                        at typical
signoff slew                            6 pins, worst 3.113 ns      pass
setup / hold (signoff, 8.0 ns)          +0.162 / +0.092 ns          +0.205 / +0.092 ns
setup (signoff, 8.51 ns)                +0.672 ns                   +0.715 ns
======================================  ==========================  ==========================

The second rounds of C8, C9a, C9b, C9c (and C9d, the same) and C9e read
-0.335, -0.425, -1.211, -0.936 and -0.836 ns after routing, each time on ``phase_in`` paths through a hold
buffer placed below the table. The third round, which only sizes gates,
brought all but C9e back above zero.

The shared increment
--------------------

T7b's worst path after routing and its ECO, at 8.0 ns::

   u_predictor.inc[18]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     0.406    4.496
   fanout9856/X (sg13g2_buf_8)                            0.395    4.891
   fanout9855/X (sg13g2_buf_4)                            0.557    5.448
   fanout12305/X (sg13g2_buf_4)                           0.562    6.010
   fanout9854/X (sg13g2_buf_2)                            0.556    6.566
   fanout9853/X (sg13g2_buf_4)                            0.486    7.052
   ...
   u_accumulators.g_group[2].g_beam[0].rate[21]$_DFF_PN0_/D         11.425
                                                         -0.225   slack (VIOLATED)

Five levels of buffers, 2.56 ns, carry each increment bit from its register
at the centre of the north strip to the rate adders of one group. They form
the fan-out tree that ``repair_design`` builds by load count, with no regard
to where the loads lie, so a branch may serve loads of two groups far apart.
Repair at global route had met this path with its 0.2 ns margin (+0.210 ns),
and routing took 0.435 ns from it.

Placement (``flow/lib/place.tcl``, settings in ``flow/bpc_top/setup.tcl``)
now gives each increment bit one ``sg13g2_buf_8`` at the centre of its loads
above each partition, beyond 300 um of the register: 128 buffers. The bit
then runs as one trunk to four buffers. In T8a the register-to-adder part of
the path fell to 1.46 ns at global route::

   u_predictor.inc[25]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     0.578    4.603
   fanout9864/X (sg13g2_buf_1)                            0.806    5.410
   wire9865/X (sg13g2_buf_8)                              0.423    5.832
   broadcast_698838/X (sg13g2_buf_8)                      0.230    6.062

Routing still took 0.384 ns from the worst path in T8a (+0.204 ns at global
route, -0.180 ns routed), so T8b keeps a repair margin of 0.5 ns at the
top's global route. Repair then also sized the adders' own fan-out buffers,
which routing does not undo.

=========================  ===============  ===============  ===============
Top, 8.0 ns, slow corner   T7b              T8a              T8b
=========================  ===============  ===============  ===============
global route               +0.210           +0.204           +0.410
routed, before the ECO     -0.266           -0.180           +0.149
after the ECO              -0.225           +0.292           +0.314
hold slow / fast           +0.158 / +0.052  +0.097 / +0.045  +0.111 / +0.049
hold buffers               2.89%                             2.72%
=========================  ===============  ===============  ===============

Signoff on T8b's final database, alone: ``bpc_top_125`` slack, electrical and
clocks pass (setup +0.447 ns at 8.0 ns, hold +0.052 ns), and ``bpc_top``
the same at 8.51 ns (setup +0.957 ns). The other checks and flat timing were
not run on T8, whose partition views come from C8.

What was not checked
--------------------

C9 and T8 are working builds. Their DRC, LVS, antenna, IR drop, power and
flat timing were not run, and T8 uses C8's views rather than C9's. C9b to
C9e were stopped or replaced as each diagnosis came in, and C9b ran for a
while beside C9c in the same folder, each stage reading only files that its
own chain had written. The clean build of the commit that carries these
fixes is the sign-off run.
