T15: the top laid out again with the 34-bit advance
===================================================

T15 is the top's flow from synthesis to GDS on a working build of the
position reference with the 34-bit ``pos_clk`` count (run P2), on the
partition views of C14 (equal to C13). Its ECO stage ran four times from
the same routed database, once for each version of the round after the
reroute.

The flow
--------

Synthesis gives 31,771 cells without buffers and ties (25,384 in T13). The
position region needs 289,605 um2 at 50% density and takes 2,947 um of the
north strip (1,907 um in T13), which the floorplan now allows. The first
placement of commit 1eb8f17 stopped in global placement's timing-driven
repair on the POS_STEP write decode (RSZ-2008, run P2), and the mux behind
it went in commit dac41f1. From there the stages read, at 8.0 ns:

==========================  ===========================  ===========================
Stage (8.0 ns)              setup, slow (ns)             hold, fast (ns)
==========================  ===========================  ===========================
placement                   +0.015                       -0.327 (before repair)
clock tree                  +0.054                       +0.044
global route (overflow 0)   +0.071                       +0.016
route (DRC 0, antenna 0)    extraction -0.494            +0.017
ECO, placed estimate        +0.136                       +0.081
ECO and final (T15)         -0.103                       +0.067
==========================  ===========================  ===========================

Scan stitching gives the top chains of 560, 560, 559, 559 and 559 flops on
``clk`` and 140 on ``pos_clk``, 2,937 in all. The worst partition input at
global route is ``phase_in[20]`` of ``u_quad3`` at +0.201 ns over its budget
less 0.15 ns, so about 0.35 ns of room on the flow's reference.

Setup after the ECO's reroute
-----------------------------

Signoff's timing of ``bpc_top_125`` on T15 failed::

   figures: period_ns=8 setup_slack_ns=-0.10275 hold_slack_ns=0.051206
   SIGNOFF FAIL bpc_top_125 (not signed off): 7 passed; failed: slack

The path runs from ``u_predictor.pos_step_delayed[7]`` through the
advance's Booth rows to ``reference_advance[23]``. Its launch clock arrives
at 3.584 ns and the capture clock, through the advance's clock gate, at
3.186 ns. The last XNOR (``sg13g2_xnor2_1``) drives 43 fF at 0.574 ns of
slew, which costs 0.508 ns in the gate and 0.495 ns of library setup. The
ECO's repair had read +0.136 ns on its placement estimate of the nets it
changed; the reroute laid them longer.

Three versions of a round after the reroute were tried on the same routed
database:

=================================================  =====================  ==================
ECO round after the reroute                        repair's own reading   routed, 8.0 ns
=================================================  =====================  ==================
none (T15)                                         +0.136 ns              -0.103 ns
full repair on the extraction, first pass (T15b)   +0.131 ns              -0.000 ns
the same, second pass (T15b)                       +0.112 ns              -0.027 ns
sizing alone, judged on the extraction (T15c)      +0.069 ns              +0.048 ns
=================================================  =====================  ==================

The full repair resized one cell and swapped the pins of three, then four,
and estimated their new wires from placement, which read kinder than the
router laid them, as in the partition's run C12. The third version sizes
gates alone and reads the extraction after each pass, as the partition's
last round does (commit 051e18d). Its first pass resized nine cells and
read +0.069 ns, and its second gained nothing::

   [INFO FLW-0195] setup -0.103 ns after the reroute, sizing on the extraction
   [INFO FLW-0196] sizing pass 1: worst setup slack 0.069 ns on the extraction
   [INFO FLW-0196] sizing pass 2: worst setup slack 0.069 ns on the extraction

Sign-off of T15c
----------------

On T15c, with C14's partition runs, signoff passes every check of
``bpc_top`` and ``bpc_top_125`` but two that a working build fails by its
nature: ``levels``, because the partition's report predates the top's RTL
change, and ``record``, because these runs compared their figures with
T13's rows instead of writing new ones. Both are read afresh in the
clean-checkout run. The figures:

=====================  =============================  ==============================
Figure                 ``bpc_top`` (8.51 ns)          ``bpc_top_125`` (8.0 ns)
=====================  =============================  ==============================
setup slow/typ/fast    +0.558 / +3.175 / +3.765 ns    +0.048 / +2.665 / +3.255 ns
hold slow/typ/fast     +0.145 / +0.105 / +0.079 ns    the same
shift hold, fast       +0.051 ns                      +0.051 ns
IR drop                0.095% VDD, 0.088% VSS         0.100% VDD
power                  160.37 mW                      170.05 mW
placed cells           41,529 (T13: 33,520)           the same
DRC, LVS               pass, clean                    pass, clean
=====================  =============================  ==============================

The worst path at both grades is ``sample_time[9]`` to
``reference_advance[23]``. The project's checks on T15c pass: hold buffers
2.83% of the top's cell area, the top's layout check (0 of 7 failed), 142
spares in 6 groups, outline and 337 pins as in release 1.2's record, the
census of both final netlists and GDS, and the four-state simulation.

Flat timing
-----------

Flat timing on T15c passes at both grades:

==================  ===================  ===================  ====================
Flat timing         setup, slow (ns)     hold, fast (ns)      least room (ns)
==================  ===================  ===================  ====================
8.51 ns             +0.558               +0.079               0.296 (``scan_out``)
8.0 ns              +0.048               +0.079               0.296 (``scan_out``)
==================  ===================  ===================  ====================

``phase_in`` now has 0.463 ns of room (latest top's side 1.087 ns against
1.550 ns), against 0.082 ns in T13 and 0.364 ns in release 2.0: the
partition inputs are held on flat timing's midpoint reference from the clock
tree on (commit a3c6611). The sample gate's race has +3.817 ns of slack at
8.0 ns after the 1.0 ns margin.

Flat setup at 8.0 ns misses the project's own target of +0.10 ns (+0.151
ns in release 2.0). The path is the top's advance, not a partition path,
so flat timing reads exactly what the top's sign-off reads. Three ECO
versions (above) moved it from -0.103 ns to +0.048 ns, and what limits it
is the path itself: a 34 x 34 product with its base row, about 32 gates
deep, spread over the 2.9 mm of the position region, with the advance
register's gated clock 0.4 ns ahead of its launch flops. A fourth
attempt, T15d, put a ``sg13g2_buf_2`` before the clock pin of the advance
register's gate, to take the capture about 0.09 ns later where the outputs
had 0.76 ns to spare. On T15c's extraction it read +0.14 ns, but through
the ECO's repair, reroute and sizing round the routed top read +0.061 ns at
8.0 ns (``reference_advance[21]``), 0.013 ns better than T15c. It was not
kept, because the gain is within the reroute's noise and the release build
had already started on commit 051e18d. A shorter path needs a new
placement, for example a denser position region, and so a new layout run.

The release build
-----------------

A ``make signoff`` from a clean checkout of commit 051e18d, with an empty
``build/``, started at 10:11 UTC. By 12:35 it had built the partition to
GDS, whose final DEF and netlists are byte for byte those of the working
build (C14), and the top through synthesis and placement, whose netlist and
placed database are byte for byte T15's. Its top was in the clock tree
stage (51 minutes in T15) when work stopped, with the top's routing, ECO and
the sign-off steps still ahead, so it gave no verdict. The stages before it
took 1 h 29 min for the partition and 14 min for the top's synthesis to
placement.
