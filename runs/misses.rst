Misses by class
===============

Every miss of the latest sign-off run of each level, by class. The rows of
``signoff/pending`` give the figures in full. The partition's run is C4.
The top's is T3, whose sign-off run was stopped during DRC, so its other
checks are from the part that had finished, and T2 is its last full run.

.. list-table::
   :header-rows: 1

   * - Class
     - Level, mode
     - Miss
     - Run
   * - setup
     - bpc_quad, func
     - -0.333 ns at the slow corner, ``phase_in[0]`` to the coefficient table's A_ADDR[4], 4 endpoints, TNS -0.762 ns, the delay table's pending-write clock gate among them (-0.220 ns); three ECO rounds missed it (C3, C3b, C4)
     - C4
   * - setup
     - bpc_top, func
     - -0.118 ns at the slow corner, the predictor's shared increment to the accumulators' rate registers, 18 endpoints, TNS -1.001 ns (T2 -0.046 ns before the ECO round's reroute)
     - T3
   * - hold and removal
     - bpc_top, shift
     - ``pos_rst_n`` to the core clock's position-reset synchronizer, removal -0.076 ns at the fast corner and hold -0.001 ns, after three delay cells ahead of each pin (T2 -1.703 and -1.556 ns at the slow corner); ``rst_n`` to the core reset synchronizer's first stage, removal -0.025 ns at the slow corner
     - T3
   * - hold
     - bpc_quad and bpc_top, func
     - none (partition +0.014 ns at the fast corner; top +0.029 ns in the flow's final reading)
     - C4, T2
   * - clock quality
     - bpc_top, func and shift
     - clock-pin slew 179.4 ps against 150 ps at the typical corner on the front end's settings registers (T2 187.6 ps); port skew passes at both levels (T2)
     - T3
   * - electrical
     - bpc_quad, func and shift
     - slew on 25 pins at the slow corner, worst 2.986 ns against 2.507 on a coefficient-address net; 3 SRAM pins at the typical corner, worst 0.554 ns against 0.476
     - C4
   * - electrical
     - bpc_top, func and shift
     - capacitance on 1 pin (``fanout9258``, 309 fF against 300); ``scan_in[21:23]`` with no port buffer; slew and fanout pass (T2 had 16, 26 and 1 pins)
     - T3
   * - antenna
     - bpc_top
     - one net, ``net10025``, ratio 250 against 200 (T2 one net at 405)
     - T3
   * - function at gate level
     - both levels
     - none since the bench's reset sequence (gatesim 24 of 24 at each level)
     - C4, T2
   * - physical (DRC, LVS, IR)
     - bpc_quad, bpc_top
     - none in the partition (C4); the top's LVS and IR drop pass (T2, T3) and its DRC read 0 on T2 and did not finish on T3
     - C4, T2, T3

Mutant survivors
----------------

Signoff's mutant runs pass their thresholds at both levels, and five
survivors stand. Each was traced through the RTL to a change that reaches no
output in functional use, and each was applied by hand to a scratch copy of
the RTL and run through every case, which all passed. They stay listed,
since no proof settled them.

======  ==========================================================  ==============================================================
Number  Mutant                                                      Why no output changes
======  ==========================================================  ==============================================================
33      coefficient table's enable stuck at 1 (partition)           an idle write slot writes the pending address and data again, which the table already holds, or entry 0 after a reset, which reads as unwritten until written
93      row buffer 1's write enable never reset (partition)         one extra write of background pixels to word 0 at the first edge after a reset, which is written again at edge 5 before any read
13      toggle synchronizer's second flop never reset (top)         it differs only between the core reset falling and the next edge, while its load is held in reset
17      delay table's read enable stuck at 1 (top)                  the read data in a write slot is replaced before any beam's delay loads
98      row buffer write enable without its start-up term (top)     two extra writes of background pixels to word -1, which is never read before it is written again
======  ==========================================================  ==============================================================
