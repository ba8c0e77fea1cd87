Run F1: the worst flat paths and the partition boundary
=======================================================

The flat timing of ``bpc_top`` with its four ``bpc_quad`` partitions used to
report WNS alone. At 8.0 ns it read +0.020 ns, while the partition and the
top each passed sign-off by far more (+0.205 ns in C10, +0.459 ns in T9), and
nothing said which path that was. ``scripts/flat_timing.tcl`` now also
writes, beside each corner's report, a table of the worst flat paths
(``CORNER_worst.rpt``). Run F1 is that script on release 1.1 sign-off (runs
C10 and T9), with the Makefile's command lines and an output folder of its
own::

   CORE_PERIOD=8.51 bash scripts/flat_timing.sh --out DIR SIGNOFF/bpc_top SIGNOFF/bpc_quad
   CORE_PERIOD=8.0 bash scripts/flat_timing.sh --out DIR SIGNOFF/bpc_top_125 SIGNOFF/bpc_quad_125

Functional mode ran at the slow and the fast corner of both grades. Shift mode
(``--sdc constraints/bpc_top.shift.sdc``) ran for its WNS lines. The grades
share one layout per level, so the boundary figures below are the same at
8.51 and 8.0 ns to the last digit.

The table
---------

For setup (recovery included) and for hold (removal included) the table
lists the ten worst endpoints with start, end, check, path group and slack.
Under each path that crosses a partition pin it gives the pin, the top's side
and the partition's side. A last section gives, per port group, the latest
and the earliest top's side over all four partitions and the worst slack
through those pins.

A partition's port budgets count from the mean clock arrival at its own
registers. ``at_mean_arrival`` in ``bpc_quad.func.sdc`` takes every register
midway between its early and late arrival, leaves the SRAMs out, and sets each
port delay against the register nearest that mean (``-reference_pin``). The
flat session takes the same mean over each partition's 2,375 registers, timed
from the top's ``clk`` pin (3.620 ns for ``u_quad3`` at the slow corner). The
top's side of an input is its arrival at the partition pin less that mean, which
is what the budget limits. For an output it is the period, less the setup
uncertainty, plus the mean, less the required time at the pin (for hold, the
mean plus the hold uncertainty less the required time). The partition's side
is the same sum with the path's required time, or for an output its arrival,
so setup slack is the partition's side less the top's. OpenSTA does not time a
hierarchical pin, so each pin is timed at the one cell that stands at it inside
the partition, and the Elmore delay of the partition's own wire between pin and
cell, taken from the partition's SPEF, is removed. That matters on
``stripe_seg``, whose hold buffers stand well inside the partition.

The report lines are unchanged, and so is every WNS:

====================  =====================  =====================
Flat timing           release 1.1 (T9)       F1
                      setup / hold (ns)      setup / hold (ns)
====================  =====================  =====================
func, 8.51 ns, slow   +0.530 / +0.142        +0.530 / +0.142
func, 8.51 ns, fast   +3.504 / +0.057        +3.504 / +0.057
func, 8.0 ns, slow    +0.020 / +0.142        +0.020 / +0.142
func, 8.0 ns, fast    +2.994 / +0.057        +2.994 / +0.057
shift, 8.51 ns, slow  +7.695 / +0.142        +7.695 / +0.142
shift, 8.51 ns, fast  +8.194 / +0.057        +8.194 / +0.057
shift, 8.0 ns, slow   +7.185 / +0.142        +7.185 / +0.142
shift, 8.0 ns, fast   +7.684 / +0.057        +7.684 / +0.057
====================  =====================  =====================

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - Check
     - Start
     - End
     - Slack
   * - 8.0 ns, slow
     - recovery
     - ``u_reset_sync.stages[1]``
     - ``u_quad3/u_fetch.offset_word[14]``
     - +0.020 ns
   * - 8.0 ns, slow
     - setup
     - ``u_fetch.whole_delay[11]`` in each partition
     - ``g_beam[1].u_window.tap_pixel[12]``
     - +0.053 ns
   * - 8.0 ns, slow
     - hold
     - ``u_fetch.short_delay[0]`` in each partition
     - ``g_beam[0].u_window.window_number[40]`` (SCD)
     - +0.142 ns
   * - 8.0 ns, fast
     - setup
     - ``hub_in_data[118]``
     - ``u_front_end.hub_data[118]``
     - +2.994 ns
   * - 8.0 ns, fast
     - hold
     - ``u_accumulators.g_group[0].g_beam[1].skew[14]``
     - ``u_accumulators.g_group[0].g_beam[1].rate[15]`` (SCD)
     - +0.057 ns
   * - 8.51 ns, slow
     - recovery
     - ``u_reset_sync.stages[1]``
     - ``u_quad3/u_fetch.offset_word[14]``
     - +0.530 ns
   * - 8.51 ns, slow
     - setup
     - ``u_fetch.whole_delay[11]`` in each partition
     - ``g_beam[1].u_window.tap_pixel[12]``
     - +0.563 ns
   * - 8.51 ns, slow
     - hold
     - ``u_fetch.short_delay[0]`` in each partition
     - ``g_beam[0].u_window.window_number[40]`` (SCD)
     - +0.142 ns
   * - 8.51 ns, fast
     - setup
     - ``hub_in_data[118]``
     - ``u_front_end.hub_data[118]``
     - +3.504 ns
   * - 8.51 ns, fast
     - hold
     - ``u_accumulators.g_group[0].g_beam[1].skew[14]``
     - ``u_accumulators.g_group[0].g_beam[1].rate[15]`` (SCD)
     - +0.057 ns

At the slow corner the five worst setup-side endpoints of both grades are
recovery checks from the top's reset synchronizer through ``u_quad3``'s
``rst_n`` to the fetch's offset registers. The window lookup inside each
partition follows, and it crosses no pin. Neither fast-corner list crosses a
partition pin. From the table of the 8.0 ns grade's slow corner::

   0.020  recovery  asynchronous  u_reset_sync.stages[1]$_DFF_PN0_/Q -> u_quad3/u_fetch.offset_word[14]$_DFF_PN0_/RESET_B
          u_quad3/rst_n                  input  top   2.848  partition   2.869

The boundary
------------

===============  ==========  ======  ================  ==========  ======  =======
Ports            latest,     max     top's side        earliest,   min     top's
                 slow        budget                    fast        budget  side
===============  ==========  ======  ================  ==========  ======  =======
``phase_in``     1.537 ns    1.5     over by 0.037 ns  +0.099 ns   -0.1    within
``stripe_seg``   3.221 ns    2.5     over by 0.721 ns  +0.262 ns   0.0     within
``rst_n``        2.848 ns    2.5     over by 0.348 ns  +0.511 ns   0.2     within
``pix_in_*``     1.457 ns    4.0     within            +0.039 ns   -0.2    within
``cfg_*``        2.194 ns    3.0     within            +0.061 ns   -0.2    within
``pix_out_*``    3.361 ns    4.0     within            +0.096 ns   (0.0)   within
===============  ==========  ======  ================  ==========  ======  =======

The latest figures are the same at 8.51 and 8.0 ns. ``pix_out_*`` has no
minimum budget in the specification's table and 0.0 ns in the SDC. The scan
ports, which the table leaves out, reach 3.485 ns (``scan_in``) and 3.949 ns
(``scan_out``) against the SDC's 4.0 ns.

The top's side of ``rst_n``, ``stripe_seg`` and ``phase_in`` now exceeds its
maximum budget, so the partition was signed off against budgets kinder than
its top. The partition's own run hides part of this, because it counts each
maximum budget from its reference register's late arrival (2.612 ns against a
mean of 2.487 ns at the slow corner of C10's 8.0 ns sign-off), 0.12 ns later
than the mean. ``phase_in`` fits inside that, and the flat paths through
``stripe_seg`` keep +0.251 ns at 8.0 ns. ``rst_n`` fits in neither, and its
recovery paths set the flat WNS at 8.0 ns (+0.020 ns, against +0.479 ns in the
partition's own run). The top's slow edge on that pin also slows the
partition's input buffer, whose ``input1071/X`` takes 0.707 ns in F1's path,
wire included, and 0.502 ns in C10's.

Corrected to the measured side, a maximum budget is rounded up to 0.05 ns and
a minimum budget down, so that neither is kinder than the top:

===============  ==========  ==========
Ports            max budget  min budget
===============  ==========  ==========
``phase_in``     1.55 ns     0.05 ns
``stripe_seg``   3.25 ns     0.25 ns
``rst_n``        2.85 ns     0.50 ns
``pix_in_*``     1.50 ns     0.0 ns
``cfg_*``        2.20 ns     0.05 ns
``pix_out_*``    3.40 ns     0.05 ns
===============  ==========  ==========

Note that ``cfg_*`` at 2.20 ns gives up the 0.55 ns that the 3.0 ns budget
was meant to keep over the top's side.

Failure and what went unchecked
-------------------------------

A check that cannot write its table fails. With the ``*P rst_n I`` connection
deleted from a copy of the partition's slow SPEF, the run stops although both
slacks are positive, and no table is left::

   slow_1p08V_125C  setup  WNS     0.020 ns  TNS       0.000 ns
   slow_1p08V_125C  hold   WNS     0.142 ns  TNS       0.000 ns
   FAIL: .../partition_slow_1p08V_125C.spef has no wire from rst_n to input1071:A

The typical corner and ``--ideal-clocks`` were not run. The Elmore delay of the
partition's pin wire is a little above OpenSTA's own wire delay, which allows
for the driver's edge, so an input's top side can be a few picoseconds short.
How runs T4 and C4 measured the figures in the specification's table was not
recorded, so the change from them is not broken down.
