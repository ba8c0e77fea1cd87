T1: the top's clock tree and global route
==========================================

The top was placed and stitched again from an empty build folder, then went
through ``make top-cts`` and ``make top-groute`` (``flow/lib/top_cts.tcl``,
``flow/lib/global_route.tcl``) on eight threads, on the views of the
partition's routed database of run C3.

A first pass on the views of the placed partition (whose clock pin had no
tree, so its view gave an insertion delay of about 11 ns) only tried out the
stage scripts. The second pass, on the routed partition's views, stopped in
the project's own diode check after detailed routing: global route's hold
repair had put buffers between the partitions' outputs and the gates that
the tree stage had given a diode, up to 280 um away (130 pins). Make deleted
that routed database, since the check ran in the same rule. The diodes are
now placed after global route's repair (``flow/bpc_top/diodes.tcl``), and the
check has a target of its own. That pass also showed that the partition's
abstract carried its routed shapes as obstructions, so the top could route
over a partition and every ECO of the partition placed the top again. The
abstract now blocks Metal1 to Metal5 whole and keeps TopMetal1's own shapes,
and the third pass placed the top again on it.

Clock tree
----------

Each partition's clock pin is fed ahead of the top's flops that talk to it
by the partition's insertion delay, which the slow view gives as its
max_clock_tree_path arc (2.37 ns). The trunk is delayed until every pin can
be reached that early, which puts the top's own flops late:

============  =====  =====================  =====================
clock         flops  slow, min/mean/max     fast, min/mean/max
============  =====  =====================  =====================
clk           2,625  3.316 / 3.519 / 3.739  1.286 / 1.361 / 1.547
pos_clk       69     0.895 / 0.914 / 0.935  0.332 / 0.340 / 0.347
============  =====  =====================  =====================

Port registers lie within -0.072 and +0.221 ns of the mean. The stage took
2,242 s and ended at setup +0.107 ns and hold +0.182 / +0.048 ns (placement
estimate), with 140 hold buffers (0.55% of cell area).

Global route
------------

Global route had no overflow and met setup (+0.166 ns), but its check
stopped the run before detailed routing: hold -0.575 ns at the slow corner
and -0.488 ns at the fast one, TNS -1.1 ns, at three of the top's
``hub_out_data`` registers, which capture the partitions' ``pix_out_data``.
Repair had brought 515 endpoints from -0.788 ns to these three and then
stopped (RSZ-0064). Hold buffers: 885, 3.36% of cell area.

The max_clock_tree_path arc is the partition's latest clock pin, not the
mean of its registers (1.45 ns on the flow's extraction, 2.11 ns in
sign-off), so the partitions' outputs launch earlier than the top expects.
Feeding the pins by the registers' mean arrival is the next attempt. The
top's detailed route, GDS and sign-off were not reached.
