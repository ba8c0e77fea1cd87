M3: asynchronous reset check for mutant 14
==========================================

Signoff's mutant draw at the top leaves survivor 14,
``u_sample_sync.u_toggle_sync.data_out`` never reset. It is the mutation
that runs C5 and T5 drew as survivor 13 (see ``m2_mutants.rst``). The
mutant takes the asynchronous reset off the output flop of the toggle
synchronizer (``rtl/bpc_sync.sv``, instance ``u_toggle_sync`` in
``rtl/bpc_sample_sync.sv``). The flop still loads ``first_stage`` at every
``clk`` edge, also while the core reset is asserted.

Why no output changes
---------------------

The core reset clears ``first_stage`` at once, so the mutant's ``data_out``
differs from the RTL only from the fall of the core reset to the next ``clk``
edge, and only when it held 1. At that edge it loads the cleared
``first_stage`` and follows the RTL from then on. Its only reader is
``toggle_delayed``, which is held in reset over the whole interval. The core
reset comes from ``u_reset_sync`` and stays asserted until the second ``clk``
edge after ``rst_n`` rises, so ``data_out`` is 0 again well before
``toggle_delayed`` leaves reset.

Even a stale 1 that lasted into edge 0 would be harmless. The core reset
holds the gate flops set, so the sample gate is on after edges -1 to 2 (see
"Position samples" in ``doc/interface.rst``). Any difference that a stale
value could make between ``toggle_delayed`` and ``toggle_reference`` falls in
edges 0 to 3, where no sample is loaded. The only route to an output is in
scan mode, where a core reset shorter than a clock period meets no edge, as
M2 notes.

The check
---------

``tb/bpc_internal_checks.sv`` already samples both stages at every ``clk``
edge under the core reset. That check relies on an edge falling inside the
reset. The new file ``tb/bpc_reset_checks.sv`` checks the asynchronous clear
itself. One picosecond after the reset falls, and before any clock edge, it
asserts the following.

=============================  ===========================  ==============================================
Checker                        Bound into                   Asserts 1 ps after the reset falls
=============================  ===========================  ==============================================
bpc_sync_reset_checks          every ``bpc_sync``           ``first_stage`` and ``data_out`` are 0
bpc_reset_sync_reset_checks    every ``bpc_reset_sync``     both stages are 0
=============================  ===========================  ==============================================

``tests/run_bench.sh`` builds it next to the internal checks. It is not part
of the bench in ``design.json``, for the reason given in M2.

Commands
--------

The mutant was applied by hand to a scratch copy of ``rtl/``. Because
``bpc_sync`` has a single instance, the edit in the module reaches
``u_toggle_sync`` alone::

   always_ff @(posedge clk or negedge reset_n)   // first_stage only
   always_ff @(posedge clk) data_out <= first_stage;

Each scratch copy held ``rtl/``, ``tb/``, ``tests/cases`` and
``tests/run_bench.sh``. Every configuration was run with the script's own
Verilator command (``-j 4``) and every case of ``tests/cases``::

   bash tests/run_bench.sh                  # before M3 (internal checks)
   bash tests/run_bench.sh                  # M3 (internal and reset checks)
   bash tests/run_bench_reset_only.sh       # M3's file without the internal checks
   bash tests/run_bench_alone.sh            # the bench without either file

The last two are edited copies of the script in the scratch folders. To see
the second checker fail as well, a second scratch copy leaves
``stages[1]`` of ``bpc_reset_sync`` without its reset.

Results
-------

=====================================  ==========  =========================================  ===================================
Build                                  RTL         Mutant 14                                  First message on the mutant
=====================================  ==========  =========================================  ===================================
bench alone                            14 pass     14 pass
bench and internal checks (before M3)  14 pass     core_reset and restart fail, 12 pass       stages 01 under the core reset, at
                                                                                              the next edge (core_reset,
                                                                                              30,636,000 ps)
bench and reset checks                 14 pass     core_reset and restart fail, 12 pass       stages 01 1 ps after the core reset
                                                                                              fell (core_reset, 30,630,491 ps)
``tests/run_bench.sh`` of M3           14 pass     core_reset and restart fail, 12 pass       as the line above
=====================================  ==========  =========================================  ===================================

The reset-synchronizer mutant fails all 14 cases with the reset checks
alone, at the second opening reset of each case. On the RTL, the M3 build
also passes the 14 cases from all ones (``+verilator+rand+reset+1``) and
from random starts (``+verilator+rand+reset+2`` with seeds 7 and 31).

Only two locked cases assert the core reset while ``data_out`` is 1. In
core_reset, one of its five reset falls meets ``data_out`` at 1, and in
restart two of three do. Every other case asserts the core reset only at its
opening, with the toggle at 0, so it cannot catch this mutant.

What stays open
---------------

Mutant 14 stays a survivor in signoff. The binds cannot count there,
because its design check rejects a bench that reaches inside the design.
Signoff and ``make ci`` were not run here.
