Runs C15 and T16: the clean-checkout sign-off of release 2.2
============================================================

C15 (``bpc_quad``) and T16 (``bpc_top``) are one ``make signoff`` from a
clean checkout of commit c5e37b2 with an empty ``build/``, on 15 cores. It
started at 13:29 UTC, and the checkout stayed on that commit from start to
end. It ended at 18:58 UTC and exited 0 after 19,779 s (5 h 30 min),
and all 24 of its steps passed (``c15_t16_signoff.txt``).

Commit c5e37b2 is release 2.2: the top's 34-bit ``pos_clk`` time count and
the advance as a product with a registered base (run P2), the position
region allowed the whole north strip, and the top's ECO with its sizing
round on the extraction after the reroute (run T15c). Its flow files are
those of commit 051e18d, which T15c ran. The partition's sources are
release 2.0's.

An earlier ``make signoff`` from a clean checkout of 051e18d stopped with
the work in the top's clock tree stage. A first start of this run was
stopped two minutes in, in the partition's clock tree stage, by a command
meant for another build, and the run was started again from a fresh clone
and an empty ``build/``.

The flow
--------

The partition's final DEF and netlist are the same byte for byte as the
working build's (C14). The top's ECO printed the same lines as T15c's::

   [INFO FLW-0195] setup -0.103 ns after the reroute, sizing on the extraction
   [INFO FLW-0196] sizing pass 1: worst setup slack 0.069 ns on the extraction
   [INFO FLW-0196] sizing pass 2: worst setup slack 0.069 ns on the extraction

and its final DEF is the same byte for byte as T15c's, so the layout
picture ``bpc_top_route.png`` shows both.

Sign-off
--------

All four configurations give SIGNOFF PASS, the partition with 28 checks and
the top with 30. ``lock`` had no locked copy of the limits to compare with
in this checkout's location and was not applicable, so it is one fewer than
in C13 and T12. CI's runs of ``lock`` on the same limits pass. Worst slack
by corner, setup or recovery, and hold:

=======================  ==============================  ===============================
Configuration            setup slow / typ / fast (ns)    hold slow / typ / fast (ns)
=======================  ==============================  ===============================
``bpc_quad``             +0.618 / +2.127 / +2.885        +0.236 / +0.139 / +0.068
``bpc_quad_125``         +0.108 / +1.617 / +2.374        +0.236 / +0.139 / +0.068
``bpc_top``              +0.558 / +3.175 / +3.765        +0.145 / +0.105 / +0.079
``bpc_top_125``          +0.048 / +2.665 / +3.255        +0.145 / +0.105 / +0.079
=======================  ==============================  ===============================

These are C14's and T15c's figures. The top's worst at both grades is the
advance, ``u_sample_sync.sample_time[9]`` to
``u_predictor.reference_advance[23]``. Shift mode passes with +27.797 ns in
the partition and +7.360 / +6.850 ns at the top (8.51 / 8.0 ns SDC), and
hold +0.068 and +0.051 ns at the fast corner. IR drop is 0.295% / 0.290%
in the partition and 0.095% / 0.088% at the top at 117.5 MHz, and 0.313% /
0.307% and 0.100% / 0.093% at 125 MHz. Power is 35.42 / 37.57 mW for the
partition and 160.37 / 170.05 mW for the top with its partitions. The top
has 41,529 placed cells and 31,711 logic cells, the partition 25,867 and
20,672.

Flat timing
-----------

=============================  ================  ================
Flat, both levels              8.51 ns           8.0 ns
=============================  ================  ================
setup and recovery, slow       +0.558            +0.048
setup and recovery, fast       +3.765            +3.255
hold and removal, slow         +0.145            +0.145
hold and removal, fast         +0.079            +0.079
shift, setup slow / hold fast  +7.360 / +0.051   +6.850 / +0.051
=============================  ================  ================

Flat timing passes at both grades and in both modes, and reads exactly as
the top's own sign-off on the advance path: +0.048 ns at 8.0 ns from
``sample_time[9]`` to ``reference_advance[23]``, below the project's target
of +0.10 ns (release 2.0: +0.151 ns). The worst hold at the fast corner is
the scan link from ``skew[4]`` to ``rate[14]`` of beam 0's accumulator,
+0.079 ns. The sample gate's race has +3.817 ns at 8.0 ns (slow) and
+5.644 ns (fast) after its 1.0 ns margin.

The boundary at 8.0 ns against the partition's budgets:

==============  =========  ========  ======  ========  ========  ======
Ports           latest,    max       room    earliest  min       room
                slow                         slow
==============  =========  ========  ======  ========  ========  ======
``phase_in``    1.087      1.55      0.463   0.238     -0.1      0.338
``stripe_seg``  1.631      3.25      1.619   0.468     0.0       0.468
``rst_n``       1.855      2.5       0.645   1.039     0.0       1.039
``pix_in_*``    1.290      4.0       2.710   0.058     -0.2      0.258
``cfg_*``       2.062      3.0       0.938   0.015     -0.2      0.215
``pix_out_*``   2.485      4.0       1.515   0.207     0.0       0.207
``scan_in``     3.606      4.0       0.394   0.336     0.0       0.336
``scan_out``    3.904      4.2       0.296   0.635     0.0       0.635
==============  =========  ========  ======  ========  ========  ======

Every maximum keeps at least 0.15 ns (the least is ``scan_out``, 0.296 ns)
and every minimum lies at or below both corners' earliest side.

The project's other checks pass: the scan shift through the partition's 5
chains and the top's 26, the four-state simulation, the census of both
levels' final netlists, with and without supplies, and GDS, the hold-buffer
share, the top's layout check, the partition's floorplan check, the spares
of both levels and both outlines against release 1.2's record.

The hand-off
------------

``make handoff`` in the same checkout after the run took 136 s and exited
0. It wrote both levels' sets under ``build/handoff``: GDS, abstract LEF,
Liberty at three corners, netlists with and without supplies, SPEF at
three corners, the SDCs of both grades and of shift mode, the pins file
and, at the top, the pin order. The views check and the census of each
level pass. The manifests, with a checksum of every file, are
``c15_handoff_manifest.txt`` and ``t16_handoff_manifest.txt``. Each says
that the checkout differs from its commit in ``runs/signoff.csv`` only,
which the runs of signoff rewrote with ``--record``.

What was not checked
--------------------

Signoff does not check DRC and LVS inside the kit's SRAMs or the density
rules, and its power leaves out glitch power. Mutant survivors 93 in the
partition and 14, 18, 36 and 98 at the top stand as in ``misses.rst``.
Flat setup at 8.0 ns misses the project's own target of +0.10 ns
(``signoff/pending``), which main's later flow meets on a working build
(run T17). Bits 14 to 33 of the time count are checked only by the
predictor's unit testbench, which signoff does not run.
