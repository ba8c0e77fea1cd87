T2: the top's clock tree fed by the partitions' mean, and its route
===================================================================

Run T1 stopped before detailed routing on hold at three ``hub_out_data``
registers (-0.575 ns slow, -0.488 ns fast). Its global-route report showed
two causes. The top's registers were clocked 0.7 ns later at global route
than the tree stage had estimated (mean 4.20 ns against 3.52 ns), while the
partitions' clock pins, fed by short chains of large buffers, stayed where
they were, so the partitions' outputs arrived early by that much. And the
failing registers sat on one leaf of the south strip's tree whose eight
sinks were spread over 1.5 mm:

::

     8    0.276    0.192    0.287    4.769 ^ clkbuf_leaf_20_clock_south_tap_net_regs/X (sg13g2_buf_8)
                   0.197    0.021    4.791 ^ hub_out_data[121]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    -0.575   slack (VIOLATED)

Fixes
-----

1. Clock wire model. The top's tree stage had used Metal4's resistance with
   a quarter of the platform's capacitance, fitted to an in-session
   extraction of the partition that later proved 0.8 ns fast. The platform's
   own clock wire (2.49 ohm and 0.145 fF per um) gave the partition 2.23 ns
   after its tree against 2.24 ns on the extraction as sign-off scales it, so
   the top now uses it (``flow/bpc_top/clock.tcl``).
2. Partition advance. Each partition's clock pin is fed ahead of the top's
   registers by the partition registers' mean arrival, which each view now
   carries as a comment written from its corner's scaled extraction
   (2.176 ns slow, 0.835 ns fast), in place of the latest clock path
   (2.30 ns). The views are written from the per-corner SPEF copies too.
3. South strip segments. The strip is cut into segments of one feed step
   (450 um), each with its own tap on a chain of buffers that runs both ways
   from the channel's tap; the tree builder makes a tree below each tap
   (268 sinks on 8 taps, ``flow/lib/top_cts.tcl``).
4. Hold left by repair. The two remaining misses were port registers that
   take a partition output straight from its pin, which ``repair_timing
   -hold`` left (RSZ-0064). Global route now puts a delay cell beside each
   such pin when its setup slack is at least 1 ns (two cells here).

==========================================  =====================  ====================  ====================
Stage                                       T1                     T2a (fixes 1, 2)      T2 (fixes 1 to 4)
==========================================  =====================  ====================  ====================
tree: register mean slow / fast (ns)        3.519 / 1.361          3.781 / 1.543         3.416 / 1.395
tree: port registers from the mean (ns)     -0.072 / +0.221        -0.148 / +0.231       -0.083 / +0.084
tree: setup, hold slow / fast (ns)          +0.107, +0.182/0.048   -0.251, +0.220/0.043  +0.101, +0.186/0.043
global route: setup (ns)                    +0.166                 +0.100                +0.129
global route: hold slow / fast (ns)         -0.575 / -0.488        +0.258 / -0.121       +0.265 / +0.100
global route: overflow                      0                      0                     0
global route: hold buffers                  885, 3.36%             611, 2.34%            613, 2.33%
==========================================  =====================  ====================  ====================

T2a's setup miss after the tree was a ``scan_in`` feed-through in the
functional mode, which global route repaired. Its one hold miss was the same
``hub_out_data[121]`` on the long leaf; in T2 that register hangs on the
east end segment, 0.49 ns after the mean at the fast corner, and its delay
cell brings it to +0.100 ns.

The flow's clock check still reads 69 registers over 0.5 ns from the mean:
these are the 69 registers of the position clock, which the check averages
with the core clock's. Clock-pin slew at the slow corner is at most 0.227 ns
on the front end's settings registers (16 pins over the flow's 150 ps, which
sign-off judges at the typical corner).

Detailed route and hand-off
---------------------------

``make top-route`` ended with no router violations and one antenna violation
after three repair rounds (a net of an accumulator's skew register). The
hand-off stage, on the extraction as sign-off scales it, read setup -0.249 ns
(TNS -9.1 ns) on the predictor's shared increment to the accumulators' rate
registers, and hold +0.087 / +0.029 ns. The project's checks on the routed
top:

==============================================  ===========================================
Check                                           Result
==============================================  ===========================================
cells, no fill (``route_cells.rpt``)            30,203: 24,472 logic, 2,694 flops, 914 clock
                                                buffers, 613 hold buffers, 1,475 diodes, 35 ties
hold-buffer share (``scripts/hold_share.tcl``)  2.33% of cell area, PASS
census of the final netlists and GDS            PASS (both levels)
top layout (``scripts/check_top_layout.py``)    outline 2.001:1, channels 28.80 um, 564 VDD
                                                and 576 VSS feed points on straps, PASS
partitions' diodes (``make top-route-check``)   152 gates driven by partition outputs, each
                                                with a diode within 50 um
views (``make top-handoff``)                    335 signal pins, views PASS
==============================================  ===========================================

Sign-off of T2
--------------

``signoff run signoff/bpc_top.toml -j 6`` (excerpt in
``t2_signoff_bpc_top.txt``) took 85 minutes, most of it in DRC, and ended
SIGNOFF FAIL with 26 checks passed. The rows it failed now stand in
``signoff/pending``.

======================================  ==============================================================
Check                                   T2
======================================  ==============================================================
setup, func, slow / typ / fast          -0.046 ns (9 endpoints, TNS -0.279 ns) / +3.041 / +3.669 ns
hold, func, slow / typ / fast           +0.245 / +0.130 / +0.048 ns
shift mode                              removal -1.703 ns and hold -1.556 ns from ``pos_rst_n``
port skew, core / position clock        0.367 ns / 0.042 ns at the slow corner (limit 0.5 / 0.75)
clock-pin slew, typical                 187.6 ps on 3 settings registers (limit 150)
slew, capacitance, fanout               16, 26 and 1 pins at the slow corner
port buffers                            ``scan_in[21:23]`` reach logic unbuffered
antenna                                 1 net, ratio 405 on Metal3
DRC, LVS                                0, clean (171,544 instances, partitions as black boxes checked
                                        at their own level)
IR drop VDD / VSS                       0.113% / 0.088% at the chip grid's feed points
power (workload, slow)                  155.6 mW with each partition at its own 34.58 mW
gatesim, bench, mutants, coverage       pass
levels                                  open, since the partition's run is OPEN
record                                  failed: the run was made without ``--record``
======================================  ==============================================================

The setup miss is the shared increment, read +0.129 ns at global route. The
shift-mode misses come from the constraints' choice of ``pos_clk`` as the
reference of ``pos_rst_n``, which also reaches the core clock's
synchronizer; the functional mode cuts these paths, so the flow never
repaired them.

ECO rounds on T2
----------------

``make top-eco`` (``flow/bpc_top/eco.tcl``) repairs on the extraction as
sign-off scales it. Before any routing it upsizes the three leaf buffers of
the settings clock, splits the sum clock's first buffer (8 of 16 loads to a
second buffer), puts three delay cells ahead of each of the position reset's
core-clock pins, and repairs design rules, setup (margin 0.3 ns) and hold.
The first version then routed the whole top again and read -2.580 ns
(TNS -479.5 ns): repair had put ``sg13g2_buf_1`` fanout buffers on the
increment's nets, which the new routes made long (``fanout11964``, 320 fF
at a 2.0 ns slew). A second version routed only the 487 nets whose cells
changed and stopped in the router on a kept wire (DRT-1010, a non-orthogonal
jog on Metal4). The third version routes the whole top again and lets repair
use no buffer below ``sg13g2_buf_4``; its result is in run T3 if it lands.

Flat timing
-----------

``scripts/flat_timing.sh build/signoff/bpc_top build/signoff/bpc_quad`` read
both levels' final netlists with every net annotated from sign-off's
extraction (the partition's SPEF once for each copy), and failed at both
corners:

=======================  ==================  ==================  ==================================================
Corner                   setup WNS / TNS     hold WNS / TNS      worst paths
=======================  ==================  ==================  ==================================================
slow_1p08V_125C          -0.355 / -12.055    +0.051 / 0          inside each partition, round_slot[1] to the coefficient table;
                                                                 recovery -0.002 ns from the top's reset synchronizer to u_quad1
fast_1p32V_m40C          +3.629 / 0          -0.011 / -0.052     inside each partition, tap_pixel[16] to window_word[77]
=======================  ==================  ==================  ==================================================

The setup miss is the partition's own, 22 ps worse than in its run. The hold
miss is +0.014 ns in the partition's own run, so flat timing reads 25 ps
less there, which is more than the partition kept as margin.
