P1: a lost position sample leaves every beam's delay wrong
==========================================================

The predictor measured each sample against POS_REF, and POS_REF advanced by
POS_STEP only when a sample was accepted. The reference therefore counted
samples, not time. Any sample that never reached the predictor left it one
POS_STEP behind the stage for the rest of the stripe: a frame cut short,
words dropped during a position reset and at the two ``pos_clk`` edges after
it, or a toggle lost in the sample gate. The loop then steered every beam to
the constant error GP * POS_STEP * 2^16 / LOOP_K, and the hub could not
repair it by writing POS_REF, because it cannot see which sample its write
meets.

The case
--------

The new case ``lost_sample`` (``tests/make_cases.py``, first 4,200 core
cycles at 117.5 MHz) writes the identity at every phase, a whole delay of 200 pixels
for every beam, STRIPE_SHIFT 31, LOOP_K 5578, GP 4080, GV 0, POS_REF
0x20000000 and POS_STEP 442, and sends slot n as n + 1 on every beam, so an
output byte shows the beam's whole delay. Samples come back to back, period
k carrying X = 0x20000000 + 442 * k, so every error is 0. Period 100 is cut
short (three words and an idle cycle), and ``pos_rst_n`` is low for 80
``pos_clk`` cycles (2 us) from word 3 of period 201, which loses periods 201
to 221. The generator checks every beam's byte against a whole delay of
exactly 200 pixels in three windows: edges 533 to 1521, 1581 to 2705 (from
four samples after the cut) and 3003 to 4189 (from four samples after the
reset). The bench plays it after ``pos_reset``, so the bench keeps twelve
runs.

Before the fix
--------------

With the model of commit 990182a the generator stops at its own check::

   AssertionError: lost_sample: beam 0 at edge 1581 (line 1591) shows 0x50,
   0x55 expected: a whole delay of 205, not 200 (after the cut-short sample)

and the window after the reset shows a whole delay of 311. The same
stimulus, with the expected outputs of the new model, fails on the RTL of
990182a (Verilator bench built from that commit's ``rtl/``)::

   MISMATCH cycle 1563 edge 1553 beam 1 expected 39 seen 38
   MISMATCH cycle 1563 edge 1553 beam 5 expected 39 seen 38
   MISMATCH cycle 1564 edge 1554 beam 1 expected 3a seen 39
   4200 cycles checked, 42164 mismatches
   BENCH FAIL

The same stimulus with the old model's expected outputs passes on the old
RTL (0 mismatches), so the failure comes from the rule alone.

Fix
---

The reference now follows the stage in time (specification, section
Position pipeline and latency; interface, section Position samples). The
first version (commit 4b8fa49) counted sample periods of four ``pos_clk``
cycles and advanced POS_REF by POS_STEP for each period missed. A review of
that version by a reviewer who had no part in it (design review rows 49 to
52) showed two lasting errors in it:

* after a core reset the counter stands at 0 until its synchronizer
  releases, so a sample captured at ``pos_clk`` edge 1 or 2 and the next one
  four edges later could carry the same period. The second then got an
  advance of 1,023 periods and ERR stayed at -32768 (50 of 180 reset
  timings in the model);
* rounding to whole periods left up to three quarters of a step for good
  when frames restart off the receiver's four-cycle grid after an early
  ``pos_in_first`` (+-222 with POS_STEP 444 and a two-cycle shift).

The rule that was laid out stamps each sample with the ``pos_clk`` count
itself and a valid bit that is 0 while the counter stands. The core takes
the stamp one edge before the sample, registers
A = POS_STEP * ((C - C_LAST - 4) mod 4096) quarter counts at s, keeps
POS_REF in quarter counts, and at s+1 measures X against the whole counts
of POS_REF + A. The first sample after a core reset or a POS_REF write is
the anchor, and so is the sample after one with an invalid stamp. ERR stays
at s+1 and INC at s+4, so the 17-cycle budget holds and every locked case
with POS_STEP 0 passes unchanged (``signoff lock`` passes with the
regenerated cases, and the files of ten of the fourteen locked cases are
byte-identical).

======================================  ==============  ==============
Whole delay of every beam (pixels)      before the fix  after the fix
======================================  ==============  ==============
before the cut-short frame              200             200
from four samples after the cut         205             200
from four samples after a 2 us reset    311             200
======================================  ==============  ==============

The first mutant run of the new RTL (signoff ``mutants`` of ``bpc_top`` at
-j 4) left one new survivor, in the Booth digit of the advance's multiplier
that covers bits 9:7 of the missed-period count, because no loss in any case
was longer than 21 periods::

   survivor 0 (all): rtl/bpc_booth_rows.sv:73: u_predictor.u_advance_rows.g_digit[4].window[1]
   stuck at 0 in 'window[1] ^ window[0]', in the logic of u_predictor.u_advance_rows.g_digit[4].one

The case now also has two silent gaps after the reset's stretch, of 330 and
693 periods (0b0101001010 and 0b1010110101, complements in ten bits), each
followed by 100 periods of samples and an end-to-end window of its own, and
the generator checks that every bit of the count is 1 at one loss and 0 at
another. The case grew to 18,600 core cycles. With that mutation made by
hand in a scratch copy, the run fails (168,984 mismatches, the first at edge
8027, right after the 330-period gap); the unchanged copy passes.

Two more parts came with the review: a core reset in mid-traffic whose
first sample is captured at ``pos_clk`` edge 2, before the counter runs,
with the tables and registers written again (the RTL with TRACKED forced to
1 fails it with 28,600 mismatches, and the model without the valid bit
shows a whole delay of 256), and a frame ended by an early ``pos_in_first``
after which 100 frames start two cycles early (the period-counting model
shows a whole delay of 202 there). The case is now 23,400 core cycles with
eight windows.

The cases ``position``, ``pos_reset``, ``segments`` and ``workload`` (and
the project's ``workload_125``) write a POS_STEP other than 0 and send
samples at irregular spacing, so their expected outputs were made again from
the new model. ``workload``, ``workload_125`` and ``pos_reset`` now write
POS_STEP as their streams' motion per sample period (10 and 3, for 16 and 5
per sample at one sample per 6.5 and 7.7 ``pos_clk`` cycles on average), so
their loops stay locked; their positions are locked and unchanged. Their saturation points are
kept: ``position`` saturates ERR or DIF in 6 samples before and after, and
``workload`` in 3.
