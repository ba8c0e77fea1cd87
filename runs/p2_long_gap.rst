P2: a gap of more than 4,099 ``pos_clk`` cycles leaves every beam's delay wrong
=============================================================================

Release 2.1 stamped each position sample with a 12-bit count of ``pos_clk``
edges, and the predictor advanced the reference by POS_STEP * ((C - C_LAST -
4) mod 4096) quarter counts. A gap of more than 4,099 cycles while
``pos_clk`` runs, a position reset held that long or a receiver that sends
nothing, therefore left the reference POS_STEP * 1,024 whole counts short for
every 4,096 cycles. ERR then stayed at 32767 and every beam's delay stayed
hundreds of pixels off for as long as the stripe ran. The interface called
it a limit and asked the hub to write POS_REF again, but the hub sees neither
``pos_rst_n`` nor the position stream, and a POS_REF write in mid-stripe
makes a sample whose period the hub cannot see the anchor.

The cases
---------

Two cases of ``tests/make_cases.py`` run the moving stage of ``lost_sample``
at 117.5 MHz with POS_STEP 533, GP 3280, LOOP_K 5578, a whole delay of 200
pixels on every beam and a 16-bit slot count on the pixels (low byte on
beams 0 to 7, high byte on beams 8 to 15), so an output shows the whole delay
and tells 200 from 200 + 256k. The generator checks every beam against a
whole delay of exactly 200 in windows that open four samples after each gap.

* ``long_gap`` (31,600 core cycles, played after ``core_reset``): a
  position reset alone of 4,450 cycles while the receiver keeps sending
  (1,114 periods missed), a POS_REF write with the next sample's X, and a
  silent receiver of 4,756 cycles (1,189 periods). Both gaps set bit 12 of
  C - C_LAST - 4, and bits 9:2 are 1 at one gap and 0 at the other.
* ``long_silence`` (30,000 core cycles, played after ``position``): POS_STEP
  writes at edges s-3, s-2, s-1, s and s+1 of samples that follow a
  cut-short frame (C - C_LAST - 4 = 4), and a silent receiver of 8,300
  missed cycles, bit 13 set and bit 12 clear.

The bench keeps its twelve runs. The locked bench stops a case at 32,767
core cycles (about 11,150 ``pos_clk`` cycles), so no case reaches bit 14 of
the count or above. A unit testbench of the predictor covers those bits
(below).

Before the fix
--------------

On the RTL of 12bb2e3 (release 2.1), with the expected outputs of the new
model, ``long_gap`` fails with 29,442 mismatches, the first at edge 14,630.
A probe of the whole delay reads 501 pixels after the reset, 200 again after
the POS_REF write and 501 after the silence. The same stimulus with
expected outputs from the model with a 4,096-cycle count passes on the old
RTL with 0 mismatches, so the failure comes from the wrap alone.

Fix
---

The capture counts ``pos_clk`` in 34 bits, the width of the reference in
quarter counts, so A = POS_STEP * (C - C_LAST - 4) modulo 2^34 is exact for
a gap of any length while ``pos_clk`` runs. A stop of ``pos_clk`` stays a
stated limit (interface, Errors and limits).

A 34-bit difference ahead of a 34-bit product no longer fits the cycle from
the stamp's register to the advance register. Synthesis of the predictor
alone, with the flow's script at 8.0 ns, slow corner and no wires, gave:

=====================================  ==========  ========  ============
Form of the advance                    arrival     cells     area um2
=====================================  ==========  ========  ============
12-bit difference, 7 digits (2.1)      5.08 ns     12,567    142,000
34-bit difference, 17 digits           6.01 ns     14,490    161,000
POS_STEP * C plus a registered base    4.82 ns     19,199    209,000
=====================================  ==========  ========  ============

The 2.1 form had +0.69 ns after routing at 8.0 ns (T13), so the plain
34-bit difference would have missed. The predictor now adds a base,
POS_STEP * -(C_LAST + 4), registered at every edge, as one more row of the
product's adder tree (``bpc_booth_rows`` takes an optional addend row).

The first version of the base (commit 1eb8f17) took the POS_STEP that its own
edge wrote, through a 32-bit mux, so that a write at s-1 still counted.
Global placement of the top stopped on the mux's select, the POS_STEP write
decode with 35 loads across the north strip::

   [CRITICAL RSZ-2008] buffering pin _63238_/Y: wire step options empty

Both terms now take POS_STEP one edge late (commit dac41f1), so they
always agree, the mux is gone and the path reads 4.82 ns. A POS_STEP write
reaches the advance of a sample whose edge s is at least two edges later,
which the interface now states. The locked cases have no such write near a
sample, and every one of them passes unchanged; the model regenerates every
locked file byte for byte.

The top's position region grows from 187,369 um2 (T13) to 289,605 um2, which
at 50% density needs 2,947 um of the north strip's 3,565 um instead of 1,907
um, so the floorplan now lets it take the whole strip instead of three
partition pitches (2,696 um). The top has
31,711 logic cells after synthesis against signoff's bar of 39,000 (1.5
times the plan's 26,000), and 243 more scan flops than release 2.0.

After the fix
-------------

Every case of the bench passes on commit 4f642ab, 18 of 18. The new cases
catch the faults that the older ones passed:

=================================================  ==============  ================
RTL                                                ``long_gap``    ``long_silence``
=================================================  ==============  ================
12bb2e3 (12-bit count)                             29,442          not run
count cut to 13 bits                               19,582          46,264
advance from the low 13 bits of the difference     passes          46,264
product takes POS_STEP after s-1                   passes          400,090
both terms take POS_STEP after s-3                 passes          230,092
POS_REF's own step takes a write at s+1            passes          223,606
=================================================  ==============  ================

The unit testbench ``tests/predictor_tb.sv`` (``make predictor-test``, in
CI) drives ``bpc_predictor`` alone as the sample synchronizer does and
compares ERR and the 34-bit reference at every edge with the rule. It takes
random 34-bit gaps, gaps of 2^k, 2^k + 4 and 2^k - 1 for k from 2 to 33,
stamps that wrap past 2^34, POS_STEP from -2^31 to 2^31 - 1, POS_STEP and
POS_REF writes at every edge from s-4 to s+3, anchors, stamps that are not
valid, core resets and samples 10 to 12 edges apart. On commit 5eebba9 it
passes 19,931 samples over 224,022 edges in 0.39 s. Copies of the RTL with
one fault each fail it:

=================================================  ==========
RTL                                                mismatches
=================================================  ==========
Booth digit of stamp bits 31:29 forced to 0        14,197
stamp bits 31:29 zeroed into the multiplier        17,506
multiplier takes only stamp bits 12:0              24,037
product takes POS_STEP after s-1                   955
base's multiplier with bit 33 forced to 0          6,591
TRACKED set whatever the valid bit                 2,522
=================================================  ==========

Not checked here
----------------

Bits 14 to 33 of the count cannot be reached within the bench's 32,767
cycles, so signoff's mutants in those bits of the advance rows survive
(survivor 36 of the top's draw at commits 1eb8f17 and 5eebba9, bit 1 of the
doubled multiplicand inverted in the Booth digit of stamp bits 31:29). The
unit testbench fails on that mutant with 7,798 mismatches, but signoff cannot
count it. The unit testbench checks neither INC, DIF, RS nor the stripe segment,
and it never moves a sample's edge s by the synchronizer's missed cycle.
