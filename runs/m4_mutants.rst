M4: mutant survivors on revision B's RTL
========================================

Signoff's mutant checks on revision B's RTL left four survivors, the same
mutations that survived on earlier releases. The partition draw of
``bpc_quad`` left one. The top's draw in CI left 14 and 98, and the top's
draw in the working build's sign-off (run T11) left 14, 18 and 98::

   survivor 93 (control): rtl/bpc_row_buffer.sv:77: g_pair[1].u_row_buffer.write_enable is never reset
   survivor 14 (all): rtl/bpc_sync.sv:11: u_sample_sync.u_toggle_sync.data_out is never reset
   survivor 98 (control): rtl/bpc_row_buffer.sv:83: 'settled || !edge_count[11]' stuck at 1, in the logic of u_quad3.g_pair[0].u_row_buffer.write_enable
   survivor 18 (all): rtl/bpc_sram_1p_256x32.sv:15: u_quad2.u_fetch.u_delay_table.write stuck at 0 in '!write', in the logic of u_quad2.u_fetch.u_delay_table.read_data

We checked them again by hand, as in M2 and M3, against the bench's 15 cases
including the new ``beam_off`` case.

What was run
------------

Each mutant went into its own scratch copy of the repository at commit
5c7a42e, taken with ``git archive HEAD``. The mutation was applied by hand to
the copy's ``rtl/`` file and limited to the named instance by comparing
``%m`` with the full instance path. For 93 that is
``g_pair[1].u_row_buffer`` in each of ``u_quad0`` to ``u_quad3``, because the
partition draw names it in every partition. For 98 it is
``u_quad3.g_pair[0].u_row_buffer`` alone, for 14 it is
``u_sample_sync.u_toggle_sync`` and for 18 ``u_quad2.u_fetch.u_delay_table``. In the named instances of 93 and 14 the
flop was replaced by one clocked on ``clk`` alone, which loads its input at
every edge, also under the core reset. For 98 the term
``settled || !edge_count[11]`` was replaced by 1 in the instance named, and
for 18 the delay table's read enable ``!write`` by 1, so that the macro is
asked to read in its write slots too (it is release 1.0's survivor 17 in
M2). Mutant 18 was run after the others, in a copy of commit 5c7a42e made
the same way. Every
mutant copy prints one line per mutated instance at time 0, and every case
log showed four such lines for 93 and one each for 14 and 98.

Each copy was run twice with ``PDK_ROOT=/opt/pdk``. The first run used the
committed script, ``bash tests/run_bench.sh``. The second used
``bash tests/run_bench_alone.sh``, an edited copy of the script in the
scratch folder that leaves ``tb/bpc_internal_checks.sv`` and
``tb/bpc_reset_checks.sv`` out of the Verilator command and builds into
``build/bench_alone``. Both kept the script's ``-j 4``. An unmutated copy of
the same commit was run with the committed script as the control. Every
build gave 77 warnings, the same count as the control.

Results
-------

=======  =========================================  ============  =======================================  =====================================================
Mutant   Instance                                   Bench alone   With the checks                          First message
=======  =========================================  ============  =======================================  =====================================================
93       ``g_pair[1].u_row_buffer``, all four       15 pass       beam_off, core_reset and restart fail,   row buffer writes while the core reset is asserted
         partitions                                               12 pass
14       ``u_sample_sync.u_toggle_sync``            15 pass       core_reset and restart fail, 13 pass     synchronizer stages 01 1 ps after the core reset fell
98       ``u_quad3.g_pair[0].u_row_buffer``         15 pass       15 of 15 fail                            row buffer writes at edge 1, before its first word
18       ``u_quad2.u_fetch.u_delay_table``          15 pass       12 fail, core_reset, latency and         table read enabled in its write slot
                                                                  pos_reset pass
none                                                              15 pass
=======  =========================================  ============  =======================================  =====================================================

Mutant 93 is first flagged in ``u_quad0.g_pair[1].u_row_buffer`` in each
failing case. Mutant 98 is flagged at edge 1 after the opening reset, at
102,120 ps in every case but workload_125, where it is 96,000 ps. Some lines
from the reports follow::

   [14586140] %Error: bpc_internal_checks.sv:25: Assertion failed in bpc_tb.dut.u_quad0.g_pair[1].u_row_buffer.u_write_checks: row buffer writes while the core reset is asserted
   [30630491] %Error: bpc_reset_checks.sv:20: Assertion failed in bpc_tb.dut.u_sample_sync.u_toggle_sync.u_async_reset_checks: synchronizer stages 01 1 ps after the core reset fell
   [102120] %Error: bpc_internal_checks.sv:27: Assertion failed in bpc_tb.dut.u_quad3.g_pair[0].u_row_buffer.u_write_checks: row buffer writes at edge 1, before its first word

The first two come from core_reset. All three mutants pass every case when
the bench is built without the checks, so the output comparison alone does
not catch any of them. With the checks all three are caught. Mutant 93
keeps the row buffer's write port enabled into a core reset until the first
clock edge under it, and 14 keeps the synchronizer's old output after the
reset falls until that edge. Mutant 98 enables writes at edges before 5,
where beam A's word 0 is the first write. Mutant 93 now
also fails ``beam_off``, at 12,841,590 ps. That is the first clock edge of
the core reset which the case asserts in mid-run, at stimulus line 1508, after
the opening resets. So the new case adds a third catch for 93. For mutant 14
that same reset gives no failure, so ``data_out`` was 0 when it fell, and
core_reset and restart remain the only cases that catch 14. The core_reset
time for 14 is the one M3 recorded.

What stays open
---------------

The internal checks are built by ``tests/run_bench.sh`` alone. They are not
part of the bench in ``design.json`` and signoff's mutant check does not
count them, so all three mutants stay survivors there, as M2 explains. Signoff,
``make ci`` and the runs from all-ones and random starts were not repeated
on this commit. The bench was run only in the scratch copies and not in the
repository's own ``build/``.
