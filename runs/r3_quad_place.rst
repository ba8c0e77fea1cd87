R3: the partition placed at TAPS 3
==================================

With TAPS 3 the first floorplan still used the interpolator band sized for
TAPS 4 (790 um), and the floorplan check stopped the run:

::

   utilization at floorplan   FAIL  33.6% (316468 um2 of cells over 1342830 - 401278 um2), plan 52% +- 2

The floorplan now sums the cell area by query, counting each flop as its scan
twin and leaving out the synthesis buffers that the stage removes, and sizes
the interpolator band for 52% of the core less the macros:

::

   [INFO FLW-0120] cell area 310364 um2, core 860.16 x 1160.40 um, interpolator band 390.16 um
   utilization at floorplan   pass  53.0% (316468 um2 of cells over 998181 - 401278 um2), plan 52% +- 2

Tie cells, which the estimate leaves out, account for the extra point.

==========================  ===================  ===================
                            first floorplan      derived band
==========================  ===================  ===================
die                         869.76 x 1,576.26    869.76 x 1,175.58
utilization (project)       33.6%                53.0%
setup WNS, slow             0.984 ns             0.934 ns
hold WNS slow / fast        -0.689 / -0.287 ns   -0.545 / -0.230 ns
==========================  ===================  ===================

The worst setup paths now run from the shared lookup counter in the timebase
into the window's tap registers (24 levels, 0.934 ns to spare), next to the
two-port SRAMs' read data into their flops (0.960 ns, before the SRAM clock is
advanced). The hold misses
are SRAM inputs and flop-to-flop paths with ideal clocks, which the clock tree
and hold repair at both corners must answer. All 35 floorplan and scan checks
pass: five chains of at most 579 flops on one clock, pins on their planned
edges in bit order, macros in their bands and orientations, the gap beside the
coefficient table blocked and empty. Global routing was not run here.
