C1: the partition's clock tree
==============================

``make quad-cts`` on the placed partition of R4 (commit 6c116c9). The tree
builder would have put the SRAMs on its short tree for macros and clock gates,
clocked an uncontrolled amount ahead, so the stage takes the SRAMs' clock pins
off the net, builds the register tree with the library's fanout limit of 8,
and hangs the SRAM pins on the trunk afterwards. The root buffer is placed at
the clock pin, since the tree builder puts it at the middle of the sinks.
Setup is then repaired at the slow corner and hold at both corners.

::

   slow_1p08V_125C    setup worst slack    0.138 ns  TNS      0.000 ns  hold worst slack    0.078 ns  TNS      0.000 ns
   fast_1p32V_m40C    setup worst slack    2.384 ns  TNS      0.000 ns  hold worst slack    0.049 ns  TNS      0.000 ns
   hold buffers 164 (sg13g2_dlygate4sd3_1), 2678.1 um2 of 357679.9 um2 cell area, 0.75%, limit 10%

==========================  =============  ==============  ==============
SRAM                        clock, slow    its flops       offset
==========================  =============  ==============  ==============
row buffer 0 (both ports)   1.670 ns       2.168 ns        -0.499 ns
row buffer 1 (both ports)   1.617 ns       2.155 ns        -0.538 ns
coefficient table           1.635 ns       2.150 ns        -0.515 ns
delay table                 1.667 ns       2.205 ns        -0.539 ns
==========================  =============  ==============  ==============

At the fast corner the offsets are -0.19 to -0.25 ns. The insertion delay at
the slow corner runs from 1.90 to 2.26 ns over the 2,371 flops (a spread of
0.37 ns, 0.23 ns at the fast corner). An earlier build of this stage left two
gated branches about 0.6 ns late (beam 2's window words and the delay table's
pending register), since the tree builder balances gated branches coarsely,
and had a spread of 0.97 ns; the committed stage gives the figures above. Before the repair, the worst setup
path was ``cfg_data`` into the delay table's pending register (-0.075 ns).
Parasitics are estimated from placement; the tree reads ``place.odb``, not
yet the stitched ``scan.odb`` of S1. Global and detailed routing have not
been run.
