Run G1: the 1.0 layout timed at 8.0 ns
======================================

Run G1 times the release 1.0 build (runs C6 and T6, a clean checkout of
5bd7072) at the 125 MHz grade, before anything was changed for it. Each level
was judged by ``signoff run signoff/LEVEL_125.toml --only timing`` on its
final layout, which extracts the parasitics again and reads the committed
SDCs with ``CORE_PERIOD`` at 8.0 ns. Flat timing ran with
``CORE_PERIOD=8.0 scripts/flat_timing.sh`` at all three corners, on signoff's
layouts and parasitics of that build.

==================  ===============  ============  ==============  ===========
Check               setup WNS (ns)   TNS (ns)      failing ends    hold WNS
==================  ===============  ============  ==============  ===========
bpc_quad_125        -0.273           -2.132        29              +0.100 fast
bpc_top_125         -0.202           -3.553        33              +0.065 fast
flat, slow          -0.404           -43.252       291             +0.111
flat, typical       +2.621           0                             +0.081
flat, fast          +3.220           0                             +0.042
==================  ===============  ============  ==============  ===========

Hold is the same as at 8.51 ns, as it must be. Every failing endpoint is a
setup or recovery path at the slow corner. Sorted by start and end:

==========================================================  ====  ========  =========
Class (start to end)                                        ends  worst     where seen
==========================================================  ====  ========  =========
``u_predictor.inc`` to the sixteen ``rate`` registers       73    -0.404    flat, top
``u_timebase.lookup_time`` to ``u_window.tap_pixel``        64    -0.353    flat, quad
``u_fetch.round_slot`` to the held delay registers          120   -0.290    flat
``phase_in`` to the held delay registers                    16    -0.133    quad
``u_reset_sync`` to the fetch's pending-write resets        6     -0.303    flat
configuration pins to the pending-write registers           10    -0.273    quad
``u_accumulators.ref_acc`` to ``u_predictor.rs``            10    -0.135    flat
``u_fetch.whole_delay`` to ``u_window.tap_pixel``           8     -0.081    flat
``u_predictor.loop_k`` to ``u_predictor.loop_rs_sum``       2     -0.050    flat
``u_fetch.round_slot`` to the coefficient table's address   8     -0.028    flat
==========================================================  ====  ========  =========

What limits each class, from the worst path of each:

* **Shared increment.** ``u_predictor.inc[26]`` reaches the adders of group
  2 through four fan-out buffers (``sg13g2_buf_4``, ``buf_2``, ``buf_4``,
  ``buf_1``) that take 2.96 ns, with slews up to 0.97 ns, before the 32-bit
  rate adder's 4.1 ns. The tree was sized for 8.51 ns and no more.
* **Window lookup.** The path subtracts the held delay from the shared
  lookup time, compares the word number with the five held words, selects
  the word and the byte, and then crosses row buffer 0 to the tap register
  (``row_buffer_0_crossing`` buffer, 0.56 ns), because the interpolator that
  reads ``tap_pixel`` stands in the south band.
* **Held delay.** The phase multiplexer's selects come from
  ``u_fetch.round_slot``, a ``sg13g2_sdfrbpq_2`` south of the coefficient
  table. Its output crosses the table's row and a buffer tree of 128 loads,
  so the selects reach the multiplexer 2.4 ns after the clock, later than
  ``phase_in``. The sum and clamp then cross back south to the held delay
  registers, whose gated clock arrives about 0.4 ns before the round
  register's.
* **Configuration.** The 4.0 ns budget of ``cfg_*`` leaves the decode and
  the load enables of the pending-write registers 3.74 ns at 8.0 ns. The top's
  side of that budget was 2.45 ns in runs T4 and C4.
* **Reset.** The top's side reaches ``u_quad2``'s ``rst_n`` 2.46 ns after
  its synchronizer's clock, at its 2.5 ns budget, and inside the partition a
  ``sg13g2_buf_1`` drives 208 fF at a 1.33 ns slew.
* **Predictor.** ``ref_acc`` to ``rs`` and ``loop_k`` to ``loop_rs_sum`` are
  adders whose fan-out buffers are ``sg13g2_buf_1``.

Excerpts
--------

``signoff run signoff/bpc_quad_125.toml --only timing``::

   FAIL  slack        41 of 42 items passed, 41 s
           fail setup/func/slow_1p08V_125C: -0.27297 ns (at least 0), cfg_data[8] to u_fetch.coefficient_pending_data[8]$_DFFE_PN0P_/D; 29 of 4960 endpoints miss, by 2.132 ns in all

``signoff run signoff/bpc_top_125.toml --only timing``::

   FAIL  slack        41 of 42 items passed, 44 s
           fail setup/func/slow_1p08V_125C: -0.20179 ns (at least 0), u_predictor.inc[26]$_DFF_PN0_/Q to u_accumulators.g_group[2].g_beam[0].rate[16]$_DFF_PN0_/D; 33 of 6348 endpoints miss, by 3.553 ns in all

Flat timing at the slow corner::

   slow_1p08V_125C  setup  WNS    -0.404 ns  TNS     -43.252 ns
   slow_1p08V_125C  hold   WNS     0.111 ns  TNS       0.000 ns
   FAIL: negative setup slack at slow_1p08V_125C

The endpoint lists came from ``report_checks -format summary`` in a copy of
the flat timing session and from signoff's own list of failing endpoints
(``timing/func/slow_1p08V_125C/sta.tsv``). Neither copy is kept.
