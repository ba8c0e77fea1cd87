Runs
====

Each run that decided something has a record beside this table. The layout
pictures are drawn by ``scripts/layout_picture.py`` (``make pictures``). Figures are
at slow_1p08V_125C unless stated. Setup and hold before the clock tree are with
ideal clocks, so hold there is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Worst setup slack / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - working tree before 6e0d358
     - bpc_quad, TAPS 4
     - placement
     - 0.555 / 0
     - -0.689 / -0.287
     - not routed
     - not run
     - 441,368 without buffers
     - ``r1_r2_size.rst``
   * - R2
     - 9ede717
     - bpc_quad, TAPS 3 to 6
     - synthesis
     - 
     - 
     - 
     - 
     - 275,859 at TAPS 3
     - ``r1_r2_size.rst``
   * - R3
     - c21d878
     - bpc_quad, TAPS 3
     - placement
     - 0.934 / 0
     - -0.545 / -0.230
     - not routed
     - not run
     - 316,468 at floorplan
     - ``r3_quad_place.rst``
   * - M1
     - 6e0d358
     - bpc_top RTL
     - mutants
     - 
     - 
     - 
     - 
     - 
     - ``m1_mutants.rst``
   * - R4
     - a4d8d2d
     - bpc_quad, TAPS 3
     - global route (congestion only)
     - 0.085 / 0
     - -0.683 / -0.284
     - 0
     - not run
     - 316,468 at floorplan
     - ``r4_quad_routable.rst``
   * - R5
     - a4d8d2d
     - bpc_top
     - placement
     - 0.043 / 0
     - 0.288 / 0.088
     - not routed
     - not run
     - 321,857 own logic without buffers
     - ``r5_top_place.rst``
   * - S1
     - b08f1e2
     - both levels
     - scan stitched after placement
     - 0.074 / 0 (quad), 0.010 / 0 (top)
     - -0.690 (quad), 0.291 (top), slow
     - not routed
     - not run
     - 
     - ``s1_scan.rst``
   * - C1
     - 6c116c9
     - bpc_quad
     - clock tree, repaired
     - 0.138 / 0
     - 0.078 / 0.049
     - not routed
     - not run
     - 357,680 (hold buffers 0.75%)
     - ``c1_quad_cts.rst``
   * - C2
     - bf8484d to f9da153
     - bpc_quad
     - ECO, GDS; signoff timing group
     - -1.185 / -15.23 (signoff)
     - 0.00045 (signoff, worst corner)
     - 0 at global route
     - router 0, antenna 0; decks not run
     - 369,191 (hold buffers 3.29%)
     - ``c2_quad_route.rst``
   * - C3
     - 99007f2
     - bpc_quad
     - second ECO round; full sign-off
     - -0.271 / -0.385 (signoff)
     - +0.189 / +0.028 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC 0, LVS clean
     - 371,163 (hold buffers 3.16%)
     - ``c3_quad_eco.rst``
   * - C3b
     - ff70350
     - bpc_quad
     - second ECO round with clock mending; full sign-off
     - -0.665 / -1.632 (signoff)
     - +0.136 / +0.026 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC 0, LVS clean
     - 371,154 (hold buffers 3.11%)
     - ``c3_quad_eco.rst``
   * - T1
     - c6a28d5
     - bpc_top
     - clock tree; global route stopped by its check
     - +0.166 / 0 (global route)
     - -0.575 / -0.488 (global route)
     - 0
     - not routed
     - 429,744 (hold buffers 3.36%)
     - ``t1_top_tree.rst``
   * - C4
     - 0ab9a35
     - bpc_quad
     - third ECO round (setup, slew); full sign-off
     - -0.333 / -0.762 (signoff)
     - +0.081 / +0.014 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC 0, LVS clean
     - 372,491 (hold buffers 3.12%)
     - ``c4_quad_eco_setup.rst``
   * - T2
     - f318106
     - bpc_top
     - clock tree by the partitions' mean, south strip in segments; route, GDS, full sign-off
     - -0.046 / -0.279 (signoff)
     - +0.245 / +0.048 (signoff)
     - 0 at global route
     - router 0, antenna 1, DRC 0, LVS clean
     - 437,130 (hold buffers 2.33%)
     - ``t2_top_route.rst``
   * - T3
     - 7dddc55 with the hand-off chain from the ECO round
     - bpc_top
     - ECO round on the routed top (clock slew, fanout, shift-mode reset delay, repair without small buffers), full reroute; sign-off stopped in DRC
     - -0.118 / -1.001 (signoff, partial)
     - +0.133 / +0.047 (flow)
     - 0 at global route
     - router 0, antenna 1, DRC not finished, LVS clean
     - 30,927 cells (hold buffers 2.39%)
     - ``t3_top_eco.rst``
   * - T4
     - d2671ce and its successor (the ECO's scan-control repair)
     - bpc_top, with C4 rebuilt
     - both levels rebuilt; long clock leaves cut, partition-input diodes, ECO repair on estimates for its own nets; full sign-off, recorded
     - +0.256 / 0 (signoff)
     - +0.080 / +0.025 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC pass, LVS clean
     - 444,169 (hold buffers 2.45%)
     - ``t4_top_rebuild.rst``
   * - C5
     - 22a68fe to 4b3fff3
     - bpc_quad
     - coefficient table clocked after its flops, pending writes on load enables, held delays on gated clocks, port buffers at their pins, derived port budgets, two ECO rounds routed in place; full sign-off, SIGNOFF PASS
     - +0.138 / 0 (signoff)
     - +0.290 / +0.102 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC pass, LVS clean
     - 367,390 (hold buffers 3.32%)
     - ``c5_t5_closure.rst``
   * - T5
     - 4b3fff3
     - bpc_top, on C5
     - rebuilt on C5's views (LEF with antenna areas), ECO round routed in place; full sign-off, SIGNOFF PASS; flat timing -0.101 ns inside the partitions
     - +0.417 / 0 (signoff)
     - +0.255 / +0.081 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC pass, LVS clean
     - 445,210 (hold buffers 2.92%)
     - ``c5_t5_closure.rst``
   * - C6
     - 5bd7072
     - bpc_quad
     - release build from a clean checkout (``make signoff``); third ECO round sizes the flat-timing path; full sign-off, SIGNOFF PASS
     - +0.237 / 0 (signoff)
     - +0.290 / +0.100 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC pass, LVS clean
     - 367,398 (hold buffers 3.32%)
     - ``c6_t6_release.rst``
   * - T6
     - 5bd7072
     - bpc_top, on C6
     - release build from a clean checkout, on C6's views; full sign-off, SIGNOFF PASS; flat timing passes (setup +0.106 ns, hold +0.042 ns fast)
     - +0.308 / 0 (signoff)
     - +0.107 / +0.065 (signoff)
     - 0 at global route
     - router 0, antenna 0, DRC pass, LVS clean
     - 446,457 (hold buffers 2.65%)
     - ``c6_t6_release.rst``
   * - M2
     - 7cd598c
     - both levels' RTL
     - internal checks in the project's bench for the four mutant survivors; signoff mutants on 5bd7072
     - 
     - 
     - 
     - 
     - 
     - ``m2_mutants.rst``
   * - G1
     - 93d9733 (the build of 5bd7072)
     - both levels and flat, at 8.0 ns
     - release 1.0's layouts timed at the 125 MHz grade, no flow run; ten classes of failing paths
     - -0.273 / -2.132 (``bpc_quad_125``), -0.202 / -3.553 (``bpc_top_125``), flat -0.404 / -43.252
     - +0.100 fast (``bpc_quad_125``), +0.065 fast (``bpc_top_125``), flat +0.042 fast
     - 
     - 
     - 
     - ``g1_grade_timing.rst``
   * - G2
     - working tree of 9d42112
     - bpc_top at 8.0 ns, on C6's views
     - global route; the shared increment at +0.202 ns without an RTL change
     - -0.040 / -0.095
     - +0.274 / +0.100
     - 0
     - not routed
     - 432,990 (hold buffers 2.62%)
     - ``c7_t7_grade.rst``
   * - C7
     - 6ece9ca
     - bpc_quad at 8.0 ns
     - clean-checkout ``make signoff``, partition to GDS and views; signoff timing alone (no full run); electrical fails at both grades
     - +0.638 / 0 at 8.51 ns, +0.128 / 0 at 8.0 ns (signoff timing)
     - +0.092 fast (signoff timing)
     - 0 at global route
     - router 0, antenna 0; DRC not run
     - 368,920 after the ECO (hold buffers 2.87%)
     - ``c7_t7_grade.rst``
   * - T7
     - 6ece9ca
     - bpc_top at 8.0 ns, on C7
     - stopped at the check before detailed routing (``make signoff`` exit 2 after 4,796 s)
     - -0.349 / -0.349 at global route
     - +0.269 / +0.099
     - 0
     - not routed
     - 433,330 (hold buffers 2.79%)
     - ``c7_t7_grade.rst``
   * - C7b
     - 62ecd76 (working tree)
     - bpc_quad ECO rounds on C7's routed database, table clocked 0.7 ns late
     - final; signoff timing at 8.0 ns alone; one clock pin at 150.2 ps
     - +0.137 / 0 at 8.0 ns (signoff timing)
     - +0.092 fast (signoff timing)
     - 
     - 
     - 
     - ``c7_t7_grade.rst``
   * - T7b
     - 1992ccd (working tree)
     - bpc_top at 8.0 ns, on C7's views, port buffers held at their pins
     - global route
     - +0.210 / 0
     - +0.281 / +0.098
     - 0
     - not routed
     - 433,170 (hold buffers 2.83%)
     - ``c7_t7_grade.rst``
   * - T7b, routed
     - 1992ccd (working tree)
     - bpc_top at 8.0 ns, on C7's views
     - routed and one ECO round; the shared increment misses again
     - -0.225 / -1.682
     - +0.158 / +0.052
     - 0 at global route
     - router 0, antenna 0 after the ECO
     - 435,583 (hold buffers 2.89%)
     - ``c7_t7_grade.rst``
   * - C8 (working build)
     - 1992ccd (working tree)
     - bpc_quad at 8.0 ns with every fix
     - final, after the fix for DPL-0033 in the first ECO round; signoff timing alone, slew and clock-pin slew fail
     - +0.672 / 0 at 8.51 ns, +0.162 / 0 at 8.0 ns (signoff timing)
     - +0.092 fast (signoff timing)
     - 0
     - router 0, antenna 0 after routing
     - 
     - ``c7_t7_grade.rst``
   * - C9a to C9e (working builds)
     - working tree between 1c0a378 and 555eab4
     - bpc_quad at 8.0 ns, ECO rounds again on C8's routed database, one fix at a time
     - final; signoff slack, electrical and clocks alone on C9a and C9c. C9c: clocks pass, slew fails on 2 pins (2.998 ns). C9e: -1.489 ns in the flow after its third round
     - C9a +0.198 / 0, C9c +0.191 / 0 at 8.0 ns; C9a +0.708 / 0 at 8.51 ns (signoff slack)
     - +0.092 fast (signoff slack)
     - 0
     - router 0, antenna 0 after each round
     - 369,635 for C9c (hold buffers 2.96%)
     - ``c9_t8_closure.rst``
   * - T8a
     - working tree before 2ac8a5c (repair margin 0.2 ns)
     - bpc_top at 8.0 ns on C8's views, one buffer per group on each increment bit
     - final after one ECO round
     - +0.292 / 0 (flow, slow corner)
     - +0.097 / +0.045
     - 0
     - router 0, antenna 0 after the ECO
     - 437,236 (hold buffers 2.72%)
     - ``c9_t8_closure.rst``
   * - T8b
     - working tree before 2ac8a5c
     - as T8a, with a repair margin of 0.5 ns at global route
     - final after one ECO round; signoff slack, electrical and clocks alone pass at both grades
     - +0.447 / 0 at 8.0 ns, +0.957 / 0 at 8.51 ns (signoff slack)
     - +0.052 fast (signoff slack)
     - 0
     - router 0, antenna 0 after the ECO
     - 437,078 (hold buffers 2.72%)
     - ``c9_t8_closure.rst``
   * - C9f (working build)
     - working tree of 555eab4
     - bpc_quad at 8.0 ns, ECO rounds on C8's routed database with every fix
     - final; signoff slack, electrical and clocks alone pass at both grades
     - +0.205 / 0 at 8.0 ns, +0.715 / 0 at 8.51 ns (signoff slack)
     - +0.092 fast (signoff slack)
     - 0
     - router 0, antenna 0 after each round
     - 369,675 (hold buffers 2.98%)
     - ``c9_t8_closure.rst``
   * - C10 (release 1.1)
     - clean checkout of 555eab4, sign-off steps at cdfa00e
     - bpc_quad, both grades
     - sign-off: SIGNOFF PASS for bpc_quad and bpc_quad_125, every project check passes
     - +0.715 / 0 at 8.51 ns, +0.205 / 0 at 8.0 ns (signoff)
     - +0.182 / +0.092 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 370,007 (hold buffers 2.98%)
     - ``c10_t9_release.rst``
   * - T9 (release 1.1)
     - clean checkout of 555eab4, sign-off steps at cdfa00e
     - bpc_top, both grades
     - sign-off: SIGNOFF PASS for bpc_top and bpc_top_125; flat +0.530 ns at 8.51 ns, +0.020 ns at 8.0 ns
     - +0.969 / 0 at 8.51 ns, +0.459 / 0 at 8.0 ns (signoff)
     - +0.274 / +0.079 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 446,531 (hold buffers 3.05%)
     - ``c10_t9_release.rst``
   * - F1
     - working tree of 5613927 (flat timing with the table of worst paths)
     - bpc_top with four bpc_quad, release 1.1 sign-off (runs C10 and T9), both grades
     - flat timing, func and shift; the top's side of ``rst_n``, ``stripe_seg`` and ``phase_in`` over its budget
     - +0.530 / 0 at 8.51 ns, +0.020 / 0 at 8.0 ns (flat)
     - +0.142 / +0.057 (flat)
     - n/a
     - n/a
     - n/a
     - ``f1_flat_paths.rst``
   * - M3
     - working tree of 5613927
     - bpc_top RTL with mutant 14 applied by hand
     - bench with the internal and the new reset checks: 14 of 14 cases pass on the RTL, ``core_reset`` and ``restart`` fail on the mutant
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``m3_mutant14.rst``
   * - E1
     - working tree of ab469a3 (taps on the nets)
     - bpc_quad ECO beam_off
     - stopped after the flow's timing: ``cfg_addr[8]`` to ``u_fetch.delay_pending_data[2]`` from +0.099 to -0.012 ns at 8.0 ns
     - -0.012 / -0.012 at 8.0 ns (flow)
     - +0.142 / +0.081 (flow)
     - 0
     - 0 (router)
     - n/a
     - ``e1_e5_beam_off.rst``
   * - E2
     - working tree of ab469a3 (tap buffers, 1.1's budgets)
     - bpc_quad ECO beam_off
     - sign-off preview of ``bpc_quad_beam_off``: every check passed but ``record``
     - +0.770 / 0 at 8.51 ns (signoff)
     - n/a / +0.092 (signoff)
     - 0
     - DRC pass, LVS clean
     - 370,650
     - ``e1_e5_beam_off.rst``
   * - E3
     - working tree of ab469a3 (corrected budgets)
     - bpc_quad ECO beam_off
     - ``slack`` of ``bpc_quad_125_beam_off`` failed: ``stripe_seg[4]`` to ``u_fetch.offset_address[6]``, 5 endpoints
     - -0.347 / -1.241 at 8.0 ns (signoff)
     - n/a / +0.092 (signoff)
     - 0
     - 0 (router)
     - n/a
     - ``e1_e5_beam_off.rst``
   * - E4
     - working tree of ab469a3 (``stripe_seg`` cone sized in place)
     - bpc_quad ECO beam_off
     - stopped after the flow's timing: ``stripe_seg[5]``'s buffer had no room
     - -0.330 / -0.330 at 8.0 ns (flow)
     - +0.140 / +0.081 (flow)
     - 0
     - 0 (router)
     - n/a
     - ``e1_e5_beam_off.rst``
   * - E5
     - working tree of 7278105
     - bpc_quad ECO beam_off and bpc_top on it, both grades
     - sign-off: SIGNOFF PASS for all four ECO configurations; 39 cells added, 0 moved; flat +0.566 ns at 8.51 ns, +0.056 ns at 8.0 ns
     - +0.672 / 0 at 8.51 ns, +0.162 / 0 at 8.0 ns (partition, signoff)
     - +0.180 / +0.092 (partition, signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 370,660
     - ``e1_e5_beam_off.rst``
   * - C11 (release 1.2)
     - clean checkout of 691a5c4
     - bpc_quad, both grades (release 1.1's layout, rebuilt)
     - sign-off: SIGNOFF PASS for bpc_quad and bpc_quad_125, every project check passes; equal to C10
     - +0.715 / 0 at 8.51 ns, +0.205 / 0 at 8.0 ns (signoff)
     - +0.182 / +0.092 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 370,007 (hold buffers 2.98%)
     - ``c11_t10_e6_release.rst``
   * - T10 (release 1.2)
     - clean checkout of 691a5c4
     - bpc_top, both grades (release 1.1's layout, rebuilt)
     - sign-off: SIGNOFF PASS for bpc_top and bpc_top_125; flat +0.530 ns at 8.51 ns, +0.020 ns at 8.0 ns; equal to T9
     - +0.969 / 0 at 8.51 ns, +0.459 / 0 at 8.0 ns (signoff)
     - +0.274 / +0.079 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 446,531 (hold buffers 3.05%)
     - ``c11_t10_e6_release.rst``
   * - E6 (release 1.2)
     - clean checkout of 691a5c4
     - bpc_quad ECO beam_off and bpc_top on it, both grades
     - sign-off: SIGNOFF PASS for all four ECO configurations, every project check passes; 39 cells added, 0 moved; flat +0.566 ns at 8.51 ns, +0.056 ns at 8.0 ns
     - +0.672 / 0 at 8.51 ns, +0.162 / 0 at 8.0 ns (partition, signoff, recovery)
     - +0.180 / +0.092 (partition, signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 370,657
     - ``c11_t10_e6_release.rst``
   * - F2
     - 3016e8c (E6's layouts)
     - flat timing, 8.0 ns, slow corner, with sign-off's Liberty
     - the inside path ``whole_delay[11]`` to ``tap_pixel[12]`` +0.260 ns, as in the partition's sign-off (+0.057 ns on the kit's Liberty); the gap is the library
     - +0.150 / 0 (flat)
     - not run
     - not routed here
     - not run
     - not measured
     - ``f2_library_gap.rst``
   * - M4
     - 5c7a42e
     - RTL, both levels, mutants by hand
     - survivors 93, 14, 18 and 98 pass every case alone and are caught by the internal checks
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
     - ``m4_mutants.rst``
   * - C12 (revision B)
     - working build, flow inputs of 190652d
     - bpc_quad with spares, both grades
     - sign-off: SIGNOFF PASS for bpc_quad and bpc_quad_125 on the kit's Liberty; spares, outline, floorplan, scan and census checks pass
     - +0.583 / 0 at 8.51 ns, +0.073 / 0 at 8.0 ns (signoff)
     - +0.230 / +0.066 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 375,525 (hold buffers 3.27%)
     - ``c12_t11_revision_b.rst``
   * - T11 (revision B)
     - working build, flow inputs of 190652d
     - bpc_top with spares, both grades
     - sign-off: SIGNOFF PASS for bpc_top and bpc_top_125; flat +0.583 ns at 8.51 ns, +0.073 ns at 8.0 ns, hold +0.045 ns fast; every budget keeps 0.15 ns of room
     - +0.884 / 0 at 8.51 ns, +0.374 / 0 at 8.0 ns (signoff)
     - +0.126 / +0.045 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 448,915 (hold buffers 2.37%)
     - ``c12_t11_revision_b.rst``
   * - C13 (release 2.0)
     - f63b450, clean checkout
     - bpc_quad with spares, both grades
     - sign-off: SIGNOFF PASS for bpc_quad and bpc_quad_125; the third ECO round sized on the extraction (+0.111 ns against C12's +0.070 ns); spares, outline, floorplan, scan and census checks pass
     - +0.618 / 0 at 8.51 ns, +0.108 / 0 at 8.0 ns (signoff)
     - +0.236 / +0.068 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 375,546 (hold buffers 3.27%)
     - ``c13_t12_release.rst``
   * - T12 (release 2.0)
     - f63b450, clean checkout
     - bpc_top with spares, both grades
     - sign-off: SIGNOFF PASS for bpc_top and bpc_top_125; ECO hold margin 0.08 ns; flat +0.661 ns at 8.51 ns, +0.151 ns at 8.0 ns, hold +0.070 ns fast; every budget keeps at least 0.339 ns of room
     - +0.752 / 0 at 8.51 ns, +0.242 / 0 at 8.0 ns (signoff)
     - +0.185 / +0.070 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 449,478 (hold buffers 2.82%)
     - ``c13_t12_release.rst``
   * - P1
     - 990182a and 4b8fa49 to 1fd2610
     - RTL, model and bench, both levels
     - the case ``lost_sample`` fails on 990182a (42,164 mismatches; whole delay 205 after one cut-short frame, 311 after a 2 us position reset); passes on the reference in time, with the review's two lasting errors mended
     - 
     - 
     - 
     - 
     - 
     - ``p1_lost_sample.rst``
   * - C14 (release 2.1)
     - b808c6e, working build
     - bpc_quad with spares, both grades
     - sign-off: SIGNOFF PASS for bpc_quad and bpc_quad_125, every stage and figure equal to C13
     - +0.618 / 0 at 8.51 ns, +0.108 / 0 at 8.0 ns (signoff)
     - +0.236 / +0.068 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 375,546 (hold buffers 3.27%)
     - ``c14_t13_release.rst``
   * - T13 (release 2.1)
     - b808c6e, working build
     - bpc_top with the position reference in time, both grades
     - sign-off: SIGNOFF PASS for bpc_top and bpc_top_125; the ECO repairs capacitance after its reroute; flat +0.661 ns at 8.51 ns, +0.151 ns at 8.0 ns, hold +0.057 ns fast; race of the sample gate +3.858 ns at 8.0 ns; misses 0.15 ns of room on ``phase_in`` (0.082 ns)
     - +0.925 / 0 at 8.51 ns, +0.415 / 0 at 8.0 ns (signoff)
     - +0.158 / +0.057 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0
     - 487,990 (hold buffers 2.98%)
     - ``c14_t13_release.rst``
   * - T14a
     - b808c6e with the partition inputs' midpoint reference, copy of T13's build
     - bpc_top from the clock tree, both grades
     - global route: every partition input holds its bound on flat timing's reference (worst +0.046 ns, ``u_quad3/phase_in[20]``); ``u_quad2/phase_in[20]`` arrives at 4.412 ns against 4.640 ns in T13; not routed further
     - +0.046 / 0 at 8.0 ns (global route, estimate)
     - +0.181 / +0.003 (global route, before repair at the ECO)
     - 0
     - not run
     - 475,175 (hold buffers 2.63%)
     - ``c14_t13_release.rst``
   * - P2
     - 12bb2e3 and 1eb8f17 to 5eebba9
     - RTL, model and bench, both levels; the predictor alone in synthesis
     - the cases ``long_gap`` and ``long_silence`` fail on 12bb2e3 (29,442 mismatches; whole delay 501 after a 4,450-cycle position reset) and on five faulty copies; the advance after synthesis at 8.0 ns: 5.08 ns (12-bit), 6.01 ns (34-bit difference), 4.82 ns (product with a base); the unit bench passes 19,931 samples
     - 
     - 
     - 
     - 
     - 
     - ``p2_long_gap.rst``
   * - T15
     - 8bc553f flow on a working build of the 34-bit advance (dac41f1 RTL)
     - bpc_top to GDS, on C14's partition
     - final; signoff's timing of bpc_top_125 failed: setup -0.103 ns at 8.0 ns, the ECO's reroute lengthened the advance's last net
     - -0.103 / -0.295 at 8.0 ns (flow and signoff)
     - +0.141 / +0.067 (flow)
     - 0
     - DRC 0 (router), antenna 0
     - 
     - ``t15_top_layout.rst``
   * - T15b
     - T15's routed database, 8bc553f's ECO
     - bpc_top ECO, a full repair on the extraction after the reroute, twice
     - final; setup -0.000 ns and then -0.027 ns at 8.0 ns after each reroute, the pin swaps' new wires estimated too kindly
     - -0.027 / -0.027 at 8.0 ns (flow)
     - +0.148 / +0.081 (flow)
     - 0
     - DRC 0 (router), antenna 0
     - 
     - ``t15_top_layout.rst``
   * - T15c
     - T15's routed database, 051e18d's ECO
     - bpc_top ECO, sizing alone on the extraction after the reroute
     - sign-off: every check of bpc_top and bpc_top_125 passes but ``levels`` and ``record`` (a working build's); 9 cells resized by the ECO's last round; flat +0.558 ns at 8.51 ns and +0.048 ns at 8.0 ns, hold +0.079 ns fast, 0.463 ns of room on ``phase_in``
     - +0.558 / 0 at 8.51 ns, +0.048 / 0 at 8.0 ns (signoff)
     - +0.145 / +0.079 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0 (signoff)
     - 576,674 (hold buffers 2.83%)
     - ``t15_top_layout.rst``
   * - T15d
     - T15's routed database, 051e18d's ECO with a buffer before the advance register's gate clock (not committed)
     - bpc_top ECO, useful skew for the advance path
     - final; +0.061 ns at 8.0 ns after the sizing round (+0.14 ns on T15c's extraction before the ECO's repair); not kept
     - +0.061 / 0 at 8.0 ns (flow)
     - +0.150 / +0.079 (flow)
     - 0
     - not run
     - 
     - ``t15_top_layout.rst``
   * - (partial)
     - clean checkout of 051e18d
     - both levels, ``make signoff`` for release 2.2, first attempt
     - stopped in the top's clock tree stage with the work: the partition's final DEF and netlists are C14's byte for byte, the top's synthesis and placement T15's; no verdict
     - 
     - 
     - 
     - not run
     - 
     - ``t15_top_layout.rst``
   * - C15 / T16
     - clean checkout of c5e37b2
     - both levels, ``make signoff`` and ``make handoff`` of release 2.2
     - SIGNOFF PASS for all four configurations, all 24 steps pass (5 h 30 min); final DEFs equal C14's and T15c's byte for byte; flat +0.558 ns at 8.51 ns and +0.048 ns at 8.0 ns (project target +0.10 missed), hold +0.079 ns fast, ``phase_in`` room 0.463 ns
     - +0.558 / 0 at 8.51 ns, +0.048 / 0 at 8.0 ns (bpc_top signoff); bpc_quad +0.618 / +0.108
     - +0.145 / +0.079 (bpc_top), +0.236 / +0.068 (bpc_quad)
     - 0
     - DRC pass, LVS clean, antenna 0 (signoff)
     - 576,674 top, 375,546 partition
     - ``c15_t16_release.rst``
   * - T17
     - working build of the late capture on T15's placed database, C14's partition
     - bpc_top from the clock tree to GDS, the advance register clocked 0.25 ns after the mean and the ECO's sizing round under 0.15 ns
     - sign-off: every check of bpc_top_125 passes but ``levels`` and ``record`` (a working build's), and bpc_top's timing, electrical, power and IR checks; flat +0.661 ns at 8.51 ns and +0.151 ns at 8.0 ns (the partition's own path), hold +0.081 ns fast, 0.467 ns of room on ``phase_in``, least room 0.165 ns (``scan_out``)
     - +0.737 / 0 at 8.51 ns, +0.227 / 0 at 8.0 ns (signoff)
     - +0.177 / +0.081 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0 (signoff)
     - 577,230 (hold buffers 2.87%)
     - ``t17_late_capture.rst``
   * - C16
     - working build of main's flow at 3746d97 (the ECO's last round run again for its capacitance buffers)
     - bpc_quad from synthesis to GDS, with a diode beside every SRAM input
     - sign-off at both grades: every check passes but ``record`` (wire length 2.9% over release 2.2's); the kit's antenna rule on the GDS with a driver counted only from the metal that joins the gate: 0 gates over a limit
     - +0.624 / 0 at 8.51 ns, +0.114 / 0 at 8.0 ns (signoff)
     - +0.163 / +0.071 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0 (signoff and the rule on the GDS)
     - 382,443
     - ``c16_t18_antennas.rst``
   * - T18
     - working build of main's flow on C16's views from before its capacitance buffers
     - bpc_top from synthesis to global route
     - stopped by the flow's check before detailed routing: setup -0.100 ns at 8.0 ns on the advance's base row (``expected_time_negated[13]`` to ``advance_base[28]``)
     - -0.100 / -0.419 at 8.0 ns (flow, global route)
     - +0.198 / +0.100 (flow, global route)
     - 0
     - not routed
     - 555,998
     - ``c16_t18_antennas.rst``
   * - T19
     - working build of 4cb8322 on C16's final views
     - bpc_top from synthesis to the diode stage, the base row clocked 0.25 ns after the mean
     - global route passed; the diode stage stopped (``FLW-0326``) on 28 partition scan inputs on the west edges, 436 to 600 um from the nearest site in the top's rows
     - +0.038 / 0 at 8.0 ns (flow, global route)
     - +0.201 / +0.100 (flow, global route)
     - 0
     - not routed
     - 554,490
     - ``t19_c18_diodes.rst``
   * - C17
     - working build of 3ed1d6f
     - bpc_quad from synthesis to global route, with diodes at the west-edge scan inputs placed before global placement
     - stopped in global route's legalization (``DPL-0036``): five scan flops and two hold buffers below the first row buffer had no site
     - +0.063 / 0 at 8.0 ns (flow, clock tree)
     - +0.034 / +0.038 (flow, clock tree)
     - not reached
     - not routed
     - 370,009 at the clock tree
     - ``t19_c18_diodes.rst``
   * - C18
     - working build of 51a915e from C16's global route (a separate build of 51a915e gives the same global-route DEF)
     - bpc_quad from the diode stage to GDS, with diodes at the west-edge scan inputs added in the diode stage
     - sign-off at both grades: every check passes but ``record`` (wire length 2.8% over release 2.2's); the kit's antenna rule on the GDS with a driver counted only from the metal that joins the gate: 0 gates over a limit
     - +0.579 / 0 at 8.51 ns, +0.069 / 0 at 8.0 ns (signoff)
     - +0.190 / +0.058 (signoff)
     - 0
     - DRC pass, LVS clean, antenna 0 (signoff and the rule on the GDS)
     - 382,390
     - ``t19_c18_diodes.rst``
   * - T20
     - working build of 51a915e on C18's views
     - bpc_top from synthesis to GDS, with the partitions' scan inputs carrying their own diodes
     - routed and through its ECO; the kit's antenna rule on the GDS with a driver counted only from the metal that joins the gate: 2 gates at 200.5 against 200 on one net of the top's own logic; the census finds C18's idle ``buf_16`` in each partition copy
     - +0.074 / 0 at 8.0 ns (flow, ECO on the extraction)
     - +0.190 / +0.075 (flow, ECO on the extraction)
     - 0
     - route 0 violations, router's antenna check 0
     - 562,402 (hold buffers 2.84%)
     - ``t19_c18_diodes.rst``
   * - C19
     - working build of d7b4348 from C18's scan database, in a build folder of its own
     - bpc_quad from the clock tree to GDS and views, with clock buffers that drive only diodes removed
     - census of the final netlist and GDS passes; the kit's antenna rule on the GDS: 0 gates over a limit; signoff not run
     - +0.059 / 0 at 8.0 ns (flow, final)
     - +0.190 / +0.058 (flow, final)
     - 0
     - not run in signoff
     - not read
     - ``t19_c18_diodes.rst``
