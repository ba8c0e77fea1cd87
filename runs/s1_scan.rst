S1: scan chains stitched by placement
=====================================

``make quad-scan top-scan`` on the placed databases of R4 and R5 (commit
b08f1e2). Each flop's clock is traced back through buffers and clock gates to
its port, the flops of each clock are walked in a serpentine over bands of
rows, and the walk is cut into balanced chains. Bands of 8 rows (partition)
and 16 rows (top) gave the shortest walk; against a one-row serpentine the
partition's chain wire fell from about 118 mm to 42 mm. Synchronizer stages
stay at least two places from either end of a chain, and a new ``sg13g2_buf_2``
beside each last flop drives its ``scan_out`` port in place of the RTL's tie.

=========  ========  =======  ================  =================
Level      Chains    Clock    Length            Wire per chain
=========  ========  =======  ================  =================
bpc_quad   0 to 4    clk      474 to 475        6.8 to 10.8 mm
bpc_top    20 to 24  clk      525               9.6 to 13.2 mm
bpc_top    25        pos_clk  69                1.3 mm
=========  ========  =======  ================  =================

Stitching cost little functional slack at the slow corner: 0.085 to 0.074 ns
in the partition and 0.043 to 0.010 ns in the top. In shift mode every scan
input is timed (2,371 in the partition, 2,694 in the top), with at least
26.2 ns of setup and 0.090 ns of hold slack before the clock tree.

``scripts/scan_shift_sim.sh`` shifts a different pseudo-random pattern through
every chain in Icarus and measures the delay at which each ``scan_out`` matches:
5 of 5 chains in the partition (9 s) and 26 of 26 in the top with the partition
linked in (86 s). With one flop skipped in partition chain 2 it reports
``FAIL chain 2 (clk): expected 474 flops, pattern seen after 473``.

Not yet done: the partition's views and the clock-tree stage still read
``place.odb``, so the top cannot time the partitions' scan ports, and the
crossings check of ``signoff`` has not been run on the stitched netlists.
