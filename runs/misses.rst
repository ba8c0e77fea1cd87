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
     - -0.665 ns at the slow corner, u_fetch.round_slot[2] to the coefficient table's A_ADDR[0], 8 endpoints, TNS -1.632 ns; the delay table's pending-write clock gate near -0.3 ns
     - C3b
   * - hold
     - bpc_quad, func and shift
     - none (+0.026 ns at the fast corner)
     - C3b
   * - clock quality
     - bpc_quad, func
     - none (port skew 0.395 ns, clock-pin slew 87 ps; C3 had missed both)
     - C3b
   * - electrical
     - bpc_quad, func and shift
     - slew on 5 pins, worst 2.887 ns against 2.507 on a rerouted coefficient-address net; row buffer 0's B_ADDR[1] 0.488 ns against 0.476 at typical
     - C3b
   * - function at gate level
     - bpc_quad
     - every bench run from the random starts seed2 and seed3, on both netlists, from the top's RTL around them
     - C3
   * - physical (DRC, LVS, antenna, routing, IR)
     - bpc_quad
     - none
     - C3
   * - hold (flow's own check)
     - bpc_top, func
     - -0.575 ns at global route, three hub_out_data registers; sign-off not run, since the top is not routed
     - T1
