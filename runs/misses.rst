Misses by class
===============

Every miss of the latest sign-off run of each level, by class. The rows of
``signoff/pending`` give the figures in full. The partition's run is C4 and
the top's is T4, in which nothing of the top's own fails.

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
   * - electrical
     - bpc_quad, func and shift
     - slew on 25 pins at the slow corner, worst 2.986 ns against 2.507 on a coefficient-address net; 3 SRAM pins at the typical corner, worst 0.554 ns against 0.476
     - C4
   * - levels
     - bpc_top
     - open while the partition's own run is OPEN
     - T4
   * - antenna (project check)
     - bpc_top
     - ``scripts/strict_antenna.sh``: one top-level cell at 222.9 on Metal4 against 220
     - T4
   * - flat timing (project check)
     - both levels
     - setup -0.355 ns inside each partition, recovery -0.154 ns from the top's reset synchronizer into ``u_quad1``, hold -0.011 ns at the fast corner inside each partition
     - T4, C4
   * - hold, clocks, physical (DRC, LVS, IR), function at gate level
     - both levels
     - none
     - C4, T4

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
