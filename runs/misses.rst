Misses by class
===============

Every miss of the latest sign-off run of each level, by class. The rows of
``signoff/pending`` give the figures in full. The partition's run is C4 and
the top's is T2.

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
     - -0.046 ns at the slow corner, the predictor's shared increment to the accumulators' rate registers, 9 endpoints, TNS -0.279 ns
     - T2
   * - hold and removal
     - bpc_top, shift
     - ``pos_rst_n`` to the core clock's position-reset synchronizer (removal -1.703 ns) and to the sample gate's first register (hold -1.556 ns) at the slow corner, since the tester drives it against ``pos_clk`` and these registers are clocked about 2.3 ns later
     - T2
   * - hold
     - bpc_quad and bpc_top, func
     - none (partition +0.014 ns at the fast corner; top +0.029 ns in the flow's final reading)
     - C4, T2
   * - clock quality
     - bpc_top, func and shift
     - clock-pin slew 187.6 ps against 150 ps at the typical corner on three of the front end's settings registers; port skew passes at both levels
     - T2
   * - electrical
     - bpc_quad, func and shift
     - slew on 25 pins at the slow corner, worst 2.986 ns against 2.507 on a coefficient-address net; 3 SRAM pins at the typical corner, worst 0.554 ns against 0.476
     - C4
   * - electrical
     - bpc_top, func and shift
     - slew on 16 pins (worst the settings clock gate's enable, 5.031 ns against 2.507), capacitance on 26 pins (worst the input buffer ``input200``, 817.7 fF against 600), fanout 16 against 8 at the first buffer of the predictor's sum clock
     - T2
   * - antenna
     - bpc_top
     - one net, ``u_accumulators.g_group[3].g_beam[0].skew[26]``, ratio 405 on Metal3 against 200
     - T2
   * - function at gate level
     - both levels
     - none since the bench's reset sequence (gatesim 24 of 24 at each level)
     - C4, T2
   * - physical (DRC, LVS, IR)
     - bpc_quad, bpc_top
     - none in the partition (C4); the top's LVS and IR drop pass, its DRC is in the run record
     - C4, T2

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
