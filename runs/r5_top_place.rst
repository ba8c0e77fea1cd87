R5: the top placed with the partition as an abstract
====================================================

The partition's views came from its placed database (R4): an abstract LEF and
one Liberty view per corner, each written in its own OpenROAD session from the
partition's SDC without a driving cell. The die is 3,623.04 x 1,810.62 um,
about 2:1, with the four partitions 898.56 um apart (channels and side
margins of 28.80 um, twelve strap pitches), a south strip of 215.46 um and a
north strip of 404.46 um. The top's own logic is 24,149 cells without buffers
and ties (321,857 um2).

The first placement missed by 1.26 ns on INC into RS, where INC's fan-out
tree to the seventeen rate adders sat in front of a three-operand sum. A
register for 5 * INC (commit 89dca3f) took the tree off that path. The rest
came from the flow:

=====  ==============================================  ===========  =========
Run    Change                                          worst slack  TNS
=====  ==============================================  ===========  =========
a      first pass, repair buffers kept by regions      -0.942 ns    -14.4 ns
b      no repair buffers kept in global placement      -1.836 ns    -125.1 ns
c      predictor and accumulators kept as hierarchy    -1.262 ns    -81.2 ns
d      timing repair added after repair_design         +0.059 ns    0
e      flat again, 5 * INC register, scan controls     -0.204 ns    -1.42 ns
       buffered
f      timing repair again after legalization          +0.023 ns    0
g      scan pins beside the south strip                +0.043 ns    0
=====  ==============================================  ===========  =========

``repair_design`` built INC's broadcast from small buffers only, which
``repair_timing`` mends. ``repair_design`` also skips nets that the SDC holds
constant, so ``scan_en`` had a 423 ns slew until the place stage lifted the
case analysis for the repair.

The worst paths are INC into the east groups' rate adders (+0.043 ns, 25
levels) and the settings bus from the south strip into group 3's accumulators
(+0.061 ns, almost all wire). ``signoff --early`` on the placed database
passes lock, sdc, constrained and exceptions. Open: the partition's scan
outputs have no arcs until its chains are stitched, ten ``scan_out`` buffers
exceed the slew limit, 110 repeaters over the partitions were moved up to
603 um because there are no rows there, and the abstract's obstructions cover
only the shapes that exist.
