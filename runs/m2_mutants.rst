M2: internal checks for the mutant survivors
============================================

Runs C5 and T5 left four survivors in signoff's mutant check, 93 in
``bpc_quad`` and 13, 17 and 98 in ``bpc_top``. Each changes internal state
that no output shows. We applied each one by hand to a scratch copy of the
RTL and ran every case of the bench on it, and all 13 cases pass with each
mutant in. A check on the outputs cannot see them, so the better test has to
look at the internal behaviour the design intends.

Checks
------

``tb/bpc_internal_checks.sv`` binds three small checkers into the RTL. A
failed check calls ``$error``, which stops the run before it can print
``BENCH PASS``.

========================  ===============================  ==================================================================  ========
Checker                   Bound into                       Asserts                                                             Survivor
========================  ===============================  ==================================================================  ========
bpc_row_buffer_checks     every ``bpc_row_buffer``         the write port is idle at every edge while the core reset is        93, 98
                                                           asserted and at edges 0 to 4 after it, because beam A's word 0 at
                                                           edge 5 is the first write
bpc_sync_checks           ``bpc_sync`` (toggle             both stages are 0 at every edge while the core reset is asserted    13
                          synchronizer)
bpc_single_port_checks    both single-port table macros    no edge asks the macro for a read and a write together              17
========================  ===============================  ==================================================================  ========

The rules come from the interface document (sections Reset and cycle
numbering, and Row buffer and window) and the specification (sections Clocks,
resets and modes, and Memories). The first two checkers start at the first
falling edge of the reset, because some runs start every register at random.
The file is built by ``tests/run_bench.sh`` alone (``make bench`` and the last
step of ``make ci``) and is not part of the bench in ``design.json``. The
reason is given under Signoff below.

Checks on the mutants
---------------------

Each mutant went into its own scratch copy of ``rtl/``, applied by hand and
limited to the instance that signoff names by comparing ``%m``. Every copy
was run twice, once with the committed ``tests/run_bench.sh`` and once with
the previous one, which builds the bench without the checks. Both ran
Verilator at ``-j 2``.

=======  ====================================  ============  ==========================  ====================================================
Mutant   Instance                              Bench alone   With the checks             First message
=======  ====================================  ============  ==========================  ====================================================
93       ``g_pair[1].u_row_buffer``, all four  13 pass       core_reset, restart fail    row buffer writes while the core reset is asserted
         partitions
13       ``u_sample_sync.u_toggle_sync``       13 pass       core_reset, restart fail    synchronizer stages 01 under the core reset
17       ``u_quad2.u_fetch.u_delay_table``     13 pass       10 of 13 fail               table read enabled in its write slot
98       ``u_quad3.g_pair[0].u_row_buffer``    13 pass       13 of 13 fail               row buffer writes at edge 1, before its first word
none                                           13 pass       13 pass
=======  ====================================  ============  ==========================  ====================================================

Mutant 17 passes core_reset, latency and pos_reset, which write no delay
entry. On the RTL the checks also pass 39 more runs, the 13 cases from all
ones (``+verilator+rand+reset+1``) and from two random starts
(``+verilator+rand+reset+2`` with seeds 7 and 31).

Signoff
-------

The checks cannot count in signoff. Its design check rejects a bench that
reaches inside the design. With the same binds added to ``tb/bpc_tb.sv`` in a
scratch copy, ``signoff run signoff/bpc_top.toml -j 2 --only design`` gave::

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/bpc_tb.sv:398 bind bpc_row_buffer, tb/bpc_tb.sv:404 bind bpc_sync, ...

Its mutant runs also simulate a netlist of the mutated design that Yosys has
flattened, with assertions dropped and no internal names kept, so a bind or a
hierarchical reference has nothing to attach to there.

The mutant check was run at both levels on commit 5bd7072, whose bench in
``design.json`` is the one committed here, with ``--out`` set to a scratch
folder outside the repository::

   signoff run signoff/bpc_top.toml -j 2 --only lock,design,bench,mutants
   PASS  mutants      2 of 2 items passed, 492 s
           note: all: set aside by rule, without proof, and redrawn: 12, 14, 26. ...
           note: survivor 13 (all): rtl/bpc_sync.sv:11: u_sample_sync.u_toggle_sync.data_out is never reset
           note: survivor 17 (all): rtl/bpc_sram_1p_256x32.sv:15: u_quad2.u_fetch.u_delay_table.write stuck at 0 in '!write', in the logic of u_quad2.u_fetch.u_delay_table.read_data
           note: survivor 98 (control): rtl/bpc_row_buffer.sv:83: 'settled || !edge_count[11]' stuck at 1, in the logic of u_quad3.g_pair[0].u_row_buffer.write_enable

   signoff run signoff/bpc_quad.toml -j 2 --only lock,design,bench,mutants
   PASS  mutants      2 of 2 items passed, 123 s
           note: all: set aside by rule, without proof, and redrawn: 6. ...
           note: control: set aside by rule, without proof, and redrawn: 106. ...
           note: survivor 93 (control): rtl/bpc_row_buffer.sv:77: g_pair[1].u_row_buffer.write_enable is never reset

The scores are 28 of 30 and 19 of 20 at the top, and 30 of 30 and 19 of 20
in the partition, against bars of 26 and 14. Lock, design and bench passed at
both levels.

========  =====================  =====================  ==================  =================================
Survivor  signoff, C5 and T5     signoff, this run      Project bench, M1   Project bench, M2
========  =====================  =====================  ==================  =================================
93        survived               survived               13 pass             core_reset and restart fail
13        survived               survived               13 pass             core_reset and restart fail
17        survived               survived               13 pass             10 of 13 fail
98        survived               survived               13 pass             13 of 13 fail
========  =====================  =====================  ==================  =================================

What stays open
---------------

The four stay survivors in signoff. To catch them there the bench would need
an output that shows them, and in functional use none does. The only route to
an output we found is for 13 in scan mode. With ``scan_mode`` at 1, a core
reset shorter than a clock period leaves the synchronizer's second stage at
the old toggle, and the core then takes one extra sample. That is outside
functional use and the model does not cover scan mode, so it was not tried.

Not run here are coverage, gatesim and the rest of signoff, and ``make ci``.
``tests/run_bench.sh`` was run from the scratch copies, with Verilator at
``-j 2`` in place of ``-j 4``, and not in the repository's own ``build/``.
