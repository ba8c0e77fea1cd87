Misses by class
===============

Every miss of the latest sign-off run of each level, by class. The rows of
``signoff/pending`` give the figures in full.

.. list-table::
   :header-rows: 1

   * - Class
     - Level, mode
     - Miss
     - Run
   * - setup
     - bpc_quad, func
     - -0.271 ns at the slow corner, cfg_addr[8] to the delay table's pending-write clock gate, 3 endpoints, TNS -0.385 ns
     - C3
   * - hold
     - bpc_quad, func and shift
     - none (+0.028 ns at the fast corner)
     - C3
   * - clock quality
     - bpc_quad, func
     - port skew 0.627 ns against 0.5 (17 registers); clock-pin slew 222 ps against 150 at typical (3 pins)
     - C3
   * - electrical
     - bpc_quad, func and shift
     - slew at the delay table's A_ADDR[4] and A_ADDR[1], 0.729 and 0.708 ns against 0.595
     - C3
   * - function at gate level
     - bpc_quad
     - every bench run from the random starts seed2 and seed3, on both netlists, from the top's RTL around them
     - C3
   * - physical (DRC, LVS, antenna, routing, IR)
     - bpc_quad
     - none
     - C3
   * - all classes
     - bpc_top
     - not run: the top is not routed yet
     -
