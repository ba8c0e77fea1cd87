R1, R2: size of the partition and the choice of TAPS
====================================================

R1 was the first synthesis of ``bpc_quad``, on the working tree just before
commit 6e0d358, at the planned
TAPS 4, with the flow's recipe: Yosys with Booth multipliers, Kogge-Stone
adders and a delay-oriented ABC script against the 8.51 ns period.

::

   cells without buffers and ties        34950
   area without buffers and ties          441367.8 um2
   buffers and ties                       12415

That is almost twice the plan's 18,000. The interpolators used four separate
multipliers per beam, and the window looked up every tap among all its words.
One Booth carry-save tree per beam and a lookup of two candidate words per
beam (commit 9ede717) took most of that out. R2 then synthesized the same RTL
at every allowed TAPS with the same recipe:

======  ===============================  ==================
TAPS    cells without buffers and ties   buffers and ties
======  ===============================  ==================
3       20,297                           1,911
4       26,363                           9,568
5       25,741                           9,167
6       27,657                           9,902
======  ===============================  ==================

TAPS 5 comes out below TAPS 4 because its coefficients are 12 bits wide
against 16. TAPS 3 is nearest to 18,000, so the partition is built with TAPS
3 (commit c21d878). The latency stays at 17 cycles, and the window keeps five
words. ABC's area mapping gave about 18,300 cells at TAPS 4 on the same RTL,
so most of the distance to the estimate is the delay-oriented mapping, which
we keep because it leaves placed slack.
