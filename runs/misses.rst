Misses by class
===============

Every miss of the latest sign-off run of each level and of the project's own
checks, by class. The latest runs are release 2.2's clean-checkout build,
C15 (``bpc_quad``, equal to release 2.0's C13) and T16 (``bpc_top``, equal
to the working build T15c), at both grades (``c15_t16_release.rst``).
Signoff passes at every level and every project check passes, flat timing
with 0.463 ns of room on ``phase_in``. One project target is missed: flat
setup at 8.0 ns is +0.048 ns against +0.10 ns, on the top's advance path,
after four ECO attempts (T15 to T15d). Flat timing's own checks pass, and
the miss stands in ``signoff/pending`` under ``flat_timing_125`` with its
figure and cause. A fifth attempt in main's flow, the advance register
clocked late in the clock tree stage, gives +0.151 ns on a working build
(T17, ``t17_late_capture.rst``), which no clean-checkout run has confirmed
yet. On T17 the least room over the top's side is 0.165 ns, on
``scan_out``, against release 2.0's 0.339 ns.

A clean-checkout build of main at commit b4e022c, from T17's flow, broke
the kit's antenna rule on the top's GDS at two nets, ``wire21624/A`` and
``wire21627/A``, 233 on Metal3 against 200, where the top's ECO had put wire
buffers on ``u_quad0/scan_out`` after the diode stage. Sign-off's antenna
check, which sees the partition through its LEF, passed. Main's flow now
puts diodes at every hardened block's inputs and at the gates that a
partition's outputs drive, and checks both GDS against the rule
(``c16_t18_antennas.rst``). The partition of the working build C16 passes
it; the top built on it (T18) stopped at global route with setup at -0.100
ns at 8.0 ns on the advance's base row. With the base row clocked late
(T19) the top passed global route and stopped in its diode stage on the
partitions' west-edge scan inputs, which the partition now gives diodes of
its own (C18, ``t19_c18_diodes.rst``). So the top's rule is not measured
yet. Release 2.2's layouts were not checked against the rule.

The band below the partition's first row buffer has little room. Its rows
are 81 to 96% full after the clock tree, and when C17's port diodes moved
the placement, hold repair at global route left five of its scan flops and
two hold buffers with no site (``DPL-0036``). The flow now leaves placement
as it was in C16, which passes, but nothing in the flow keeps that band
below a given fill.

Release 2.1's working build, C14 and T13, missed the rule of 0.15 ns of room
on ``phase_in`` (0.082 ns at ``u_quad2/phase_in[20]``), which T15c meets by
holding the partition inputs on flat timing's midpoint reference from the
clock tree on. Release 2.0's clean-checkout build, C13 and T12, had no miss.

The two targets of revision B that its first build, C12 and T11, missed are
met in C13 and T12. Flat setup at 8.0 ns needed four attempts: a slew limit
of 0.4 ns in the routed partition's first ECO round stalled the router, and
one of 0.5 ns in placement's repair left two row-buffer flops that could not
be legalized, so neither gave a layout (``c12_t11_revision_b.rst``). The
fourth judged the last ECO round's sizing on the extraction instead of the
resizer's estimate. Flat hold was met by the top's ECO hold margin of
0.08 ns.

The misses that the earlier runs found, and the run that
closed each:

=============================  ==================================================  ==========  ==========
Item                           Miss                                                Found in    Closed in
=============================  ==================================================  ==========  ==========
flat setup at 8.0 ns,          +0.073 ns inside the partition, from                C12, T11    C13, T12
at least +0.10 ns              ``lookup_time[16]`` to beam 0's ``tap_pixel[22]``
flat hold, at least +0.05 ns   +0.045 ns at the fast corner, the top's scan link    T11         T12
                               ``skew[16]`` to ``rate[18]``'s scan input
``bpc_quad`` electrical        slew 2.901 ns (limit 2.507) at the coefficient      C7          C10
                               table's address, ``scan_in[1]`` without a buffer
``bpc_top``, ``bpc_top_125``   the top stopped at global route, setup -0.349 ns    T7          T9
                               on ``scan_out[4]``
clock-pin slew                 161.6 ps against 150 ps at the typical corner on    C8          C10
                               10 pins
shared increment, 8.0 ns       -0.225 ns routed, from ``u_predictor.inc[18]`` to   T7b         T9
                               ``g_group[2].g_beam[0].rate[20]``
address slew after the ECO     3.113 ns against 2.507 ns on 6 pins                 C8          C10
power at 8.0 ns                the workload ran at 8.51 ns (preview of C10)        C10         C10
flat timing, 8.0 ns            -0.404 ns on release 1.0's layout                   G1          C10, T9
ECO partition at 8.0 ns        -0.347 ns from ``stripe_seg[4]`` with the           E3          E5
                               corrected budget
ECO top's power, 8.51 ns       166.8 mW, the 8.0 ns partition run's figure          E5          E6
``bpc_top`` electrical         capacitance 304.9 fF (limit 300) on the settings    T13, first  T13
                               clock gate's enable after the ECO's reroute         ECO
lost position sample           every beam's delay wrong for good after one lost    P1          P1, T13
                               sample (205 pixels for 200)
=============================  ==================================================  ==========  ==========

The table below is release 1.0's, whose classes read the same in C10 and T9.

.. list-table::
   :header-rows: 1

   * - Class
     - Level, mode
     - Miss
     - Run
   * - setup, hold, recovery, slew, capacitance, clocks, DRC, LVS, antenna, IR, function at gate level
     - both levels
     - none
     - C6, T6
   * - flat timing, scan shift, four-state, census, hold share, layout and floorplan (project checks)
     - both levels
     - none
     - C6, T6
   * - ``make signoff`` exit status
     - both levels
     - 2 in the release build, from the step rule that read signoff 1.6d's
       ``SIGNOFF PASS bpc_quad: 29 passed; ...`` as a failure; the rule is
       corrected, and on the same build every step passed with status 0
       (``c6_t6_release.rst``)
     - C6, T6

Closed since C5 and T5: flat timing's setup miss of -0.101 ns inside each
partition, now +0.106 ns across both levels after the partition's third ECO
round. Closed since C4 and T4: the partition's setup (-0.333 ns) and slew
misses, flat timing's recovery (-0.154 ns) and hold (-0.011 ns) misses, the
top's ``levels`` check, and the project's own strict antenna reading, which
was removed with the script because sign-off is the antenna check.

Mutant survivors
----------------

On release 2.2's RTL (commit 5eebba9, signoff's function checks on
``bpc_top``) the top's draw leaves 14, 18 and 98, as before, and 36. Survivor
36 inverts bit 1 of the doubled multiplicand in the advance's Booth digit for
stamp bits 31:29. No case can reach those bits within the bench's 32,767
cycles, and the predictor's unit testbench (``make predictor-test``) fails on
that mutant with 7,798 mismatches (run P2). Signoff cannot count that bench,
so 36 stays a survivor there.

On release 2.1's RTL the partition's draw leaves 93 (C14 and CI) and the
top's 14 and 98 (``bpc_top`` in T13, and CI) or 14, 18 and 98
(``bpc_top_125`` in T13). The first draw on
the new position reference left one more, in the Booth digit of the
advance's multiplier for bits 9:7 of the missed cycles, which no loss
longer than 21 periods exercised; the ``lost_sample`` case's gaps of 330
and 693 periods now kill it (run P1). On revision B's RTL the partition's
draw (C12) left 93 and the top's (T11) 14, 18 and 98, the mutations of the
earlier draws. Run M4
(``m4_mutants.rst``) applied each by hand to a copy of revision B's RTL: all
15 bench cases pass with each mutant when the bench is built without the
internal checks, and the internal checks of M2 and M3 fail on every one of
them. Signoff cannot count those checks, so the four stay survivors there.

In C10 and T9 signoff's mutant runs pass their thresholds (partition 30 of
30 and 19 of 20 caught, top 29 of 30 and 19 of 20), and three survive: 93 in
the partition, and 14 and 98 at the top. Number 14, the toggle
synchronizer's output flop (``u_sample_sync.u_toggle_sync.data_out``) never
reset, is the mutation that C5 and T5 drew as survivor 13, under a new
number. Run M3 (``m3_mutant14.rst``) traced it and applied it by hand. The
internal checks of M2 already fail on it in the cases ``core_reset`` and
``restart``, and M3 adds ``tb/bpc_reset_checks.sv``, which checks every
synchronizer's asynchronous clear 1 ps after its reset falls and fails on
the mutant in the same two cases. Signoff cannot count either check, so 14
stays a survivor there. 17 was not among the survivors of this draw.

The ECO configurations of release 1.2 draw their mutants from the patched
RTL. In E6 the partition's survivor is 93 again (30 of 30 and 19 of 20
caught), and the top's are 14, 18 and 98 (28 of 30 and 19 of 20). 18, the
delay table's read enable (``u_fetch.u_delay_table.write`` stuck at 0 in
``!write``), is the mutation that 1.0's draw numbered 17, covered by M2's
internal check. C11 and T10 draw 93, 14 and 98, as C10 and T9 did.

Signoff's mutant runs pass their thresholds at both levels. In C5, T5, C6
and T6 four survivors stand (93 in the partition, 13, 17 and 98 at the top);
survivor 33 of C4 no longer survives. Each was traced through the RTL to a
change that reaches no output in functional use, and each was applied by
hand to a scratch copy of the RTL and run through every case, which all
passed (in earlier runs). They stay listed, since no proof settled them.

Run M2 (``m2_mutants.rst``) gave the project's bench internal checks bound
into the RTL (``tb/bpc_internal_checks.sv``), which fail on each of the four
hand-applied mutants and pass on the RTL, in ``make bench`` and in CI. They
cannot count in signoff, whose design check rejects a bench that reaches
inside the design and whose mutant runs simulate a flattened netlist, so the
four remain survivors there.

======  ==========================================================  ==============================================================
Number  Mutant                                                      Why no output changes
======  ==========================================================  ==============================================================
33      coefficient table's enable stuck at 1 (partition, C4)       an idle write slot writes the pending address and data again, which the table already holds, or entry 0 after a reset, which reads as unwritten until written
93      row buffer 1's write enable never reset (partition)         one extra write of background pixels to word 0 at the first edge after a reset, which is written again at edge 5 before any read
13, 14  toggle synchronizer's second flop never reset (top)         it differs only between the core reset falling and the next edge, while its load is held in reset
17      delay table's read enable stuck at 1 (top)                  the read data in a write slot is replaced before any beam's delay loads
98      row buffer write enable without its start-up term (top)     two extra writes of background pixels to word -1, which is never read before it is written again
======  ==========================================================  ==============================================================
