Jessamine-BPC release notes
===========================

Release 2.2
-----------

Release 2.2 of ``bpc_top`` widens the ``pos_clk`` time count from 12 to 34
bits. In release 2.1 a gap of more than 4,099 cycles while ``pos_clk`` runs,
a position reset alone held that long or a receiver that sends nothing,
left the reference POS_STEP * 1,024 counts short for every 4,096 cycles,
and every beam's delay hundreds of pixels off for good (501 pixels instead
of 200 in the case ``long_gap``, run P2). The count now wraps with the
reference, so the advance is exact for a gap of any length. Only a stop of
``pos_clk`` stays a limit (interface, Errors and limits). The partition is
release 2.0's.

Release 2.2 is signed off from commit c5e37b2: one ``make signoff`` from a
clean checkout, runs C15 and T16, gave SIGNOFF PASS for ``bpc_quad``,
``bpc_quad_125``, ``bpc_top`` and ``bpc_top_125``, and every project check
passed (``runs/c15_t16_release.rst``). The partition is release 2.0's byte
for byte, and the top's layout is that of the working build T15c
(``runs/t15_top_layout.rst``).

=====================  =================================================
Configuration          Main figures of T16 (slow corner unless stated)
=====================  =================================================
bpc_top                setup +0.558 ns, hold +0.079 ns fast, IR drop
                       0.095%, 160.37 mW
bpc_top_125            setup +0.048 ns, hold +0.079 ns fast, IR drop
                       0.100%, 170.05 mW
=====================  =================================================

==================  ===================  ===================  ===================
Flat timing         setup, slow (ns)     hold, fast (ns)      room on phase_in
==================  ===================  ===================  ===================
8.51 ns (2.0)       +0.558 (+0.661)      +0.079 (+0.070)      0.463 (0.364) ns
8.0 ns (2.0)        +0.048 (+0.151)      +0.079 (+0.070)      0.463 (0.364) ns
==================  ===================  ===================  ===================

Flat setup at 8.0 ns is below the project's target of +0.10 ns. The path is
the top's new advance, 34 x 34 bits with its base row in one cycle, and
three ECO versions took it from -0.103 ns to +0.048 ns
(``runs/t15_top_layout.rst``). The top holds 41,529 placed cells (8,009 more than
2.1) and 2.83% hold buffers, and its scan chains are 560 flops long on
``clk`` and 140 on ``pos_clk``. Main's flow after release 2.2 clocks the
advance register late and meets the target on a working build (run T17),
but that layout is not signed off.

Changes since release 2.1:

* The capture stamps each sample with a 34-bit ``pos_clk`` count. The
  predictor forms the advance as POS_STEP * C plus a base, POS_STEP *
  -(C_LAST + 4), registered at every edge, so that no 34-bit difference
  stands ahead of the product. Both terms take POS_STEP one edge late, so a
  POS_STEP write reaches the advance of a sample whose edge s is at least
  two edges later (interface, Position samples).
* The bench plays ``long_gap`` after ``core_reset`` and ``long_silence``
  after ``position``, so it keeps twelve runs. ``make predictor-test`` runs
  a unit testbench of the predictor over all 34 bits of the count, in CI.
* The top's position region may take the whole north strip, and the top's
  ECO sizes gates on the extraction after its reroute when setup is short.
* Release 1.2's ECO ``beam_off`` is back in the tree under ``eco/``, as it
  ran at commit 691a5c4, outside main's build and CI.

Release 2.1
-----------

Release 2.1 of ``bpc_top`` changes the top's position capture, sample
crossing and predictor so that the reference position follows the stage in
time. A position sample that never reached the predictor (a frame cut short
or ended by an early ``pos_in_first``, words dropped by a position reset, a
toggle lost in the sample gate) used to leave the reference one POS_STEP
behind the stage for good, and every beam's delay with it: five pixels for
one cut-short frame with the customer's gains, 111 for a 2 us position
reset (run P1). Each sample now carries a ``pos_clk`` time stamp, and the
predictor advances the reference by a quarter of POS_STEP for every cycle
since the last sample taken (interface, section Position samples). The
partition is release 2.0's.

It was laid out and judged on a working build of commit b808c6e, runs C14
(``bpc_quad``, equal to C13) and T13 (``bpc_top``, laid out again). It is
not signed off: flat timing misses the project's rule of 0.15 ns of room on
``phase_in`` by 0.068 ns at both grades (``runs/c14_t13_release.rst``), and
no clean-checkout ``make signoff`` or hand-off set was made.

=====================  ==================  ===============================================
Configuration          Verdict             Main figures (slow corner unless stated)
=====================  ==================  ===============================================
bpc_quad               SIGNOFF PASS, 29    as release 2.0: setup +0.618 ns, hold +0.068 ns
                                           fast, 35.42 mW
bpc_top                SIGNOFF PASS, 31    setup +0.925 ns, hold +0.057 ns fast, IR drop
                                           0.122%, 159.73 mW
bpc_quad_125           SIGNOFF PASS, 29    as release 2.0: setup +0.108 ns, 37.57 mW
bpc_top_125            SIGNOFF PASS, 31    setup +0.415 ns, hold +0.057 ns fast, IR drop
                                           0.134%, 169.37 mW
=====================  ==================  ===============================================

==================  ===================  ===================  ==================
Flat timing         setup, slow (ns)     hold, fast (ns)      room on phase_in
==================  ===================  ===================  ==================
8.51 ns (2.0)       +0.661 (+0.661)      +0.057 (+0.070)      0.082 (0.364) ns
8.0 ns (2.0)        +0.151 (+0.151)      +0.057 (+0.070)      0.082 (0.364) ns
==================  ===================  ===================  ==================

The race between the sample gate and the toggle's clear has +3.858 ns at
8.0 ns at the slow corner after a margin of 1.0 ns. The top holds 33,520
placed cells (2,648 more than 2.0) and 2.98% hold buffers. Every project
check but flat timing's room rule passes.

Changes since release 2.0:

* The capture stamps each sample with a 12-bit ``pos_clk`` count and a
  valid bit. Only the core reset clears the count, through a synchronizer
  of its own on ``pos_clk``. The core takes the stamp one edge before the
  sample, and the predictor registers the advance at s, so ERR stays at s+1
  and the 17-cycle budget holds. POS_REF is kept in quarter counts.
* POS_STEP is the stage's motion per sample period (four ``pos_clk``
  cycles), no longer per accepted sample. A hub that wrote POS_STEP per
  sample with samples back to back writes the same value.
* The test case ``lost_sample`` plays after ``pos_reset``, so the bench keeps
  twelve runs. The cases ``position``, ``pos_reset``, ``segments``,
  ``workload`` and ``workload_125`` have new expected outputs, and the
  stimulus of ``workload``, ``workload_125`` and ``pos_reset`` writes
  POS_STEP per sample period.
* Flat timing times the race between the sample gate and the toggle's clear
  through the clear arcs, at both corners and grades. The top's ECO keeps
  the shift mode's reset delay off the gate's functional leg, repairs
  capacitance again after its reroute, and holds the partition inputs on
  flat timing's clock reference.
* CI runs signoff's mutants on both levels.
* The interface states the wrap of POS_REF, the unused bits of written
  values, the edge of REF_ACC's sum, ``pos_clk`` that stops or starts late,
  the samples that a core reset loses and what ``scan_out`` shows.

Release 2.0
-----------

Release 2.0 of ``bpc_top`` is revision B, built and signed off from commit
f63b450. Its build is runs C13 (``bpc_quad``) and T12 (``bpc_top``): one
``make signoff`` from a clean checkout of f63b450 with an empty ``build/``,
which took 3 h 42 min (13,310 s) on 15 cores, passed all 24 steps
and exited 0 (``runs/c13_t12_release.rst``). The commits after f63b450
change records and documents only.

Changes since release 1.2:

* ``BEAM_OFF`` is part of the RTL, the model, the test-case generator and
  the testbench, which plays the ``beam_off`` case after ``loop_gain`` in one
  run, so the bench keeps twelve runs. The ECO's patches, make rules and its
  four ``bpc_*_beam_off`` configurations have left main.
* Spare cells at both levels, placed and fixed by a flow stage
  (``flow/lib/spares.tcl``) from each level's plan, and checked by
  ``scripts/check_spares.py`` (specification, section Spare cells;
  integration notes, sections Spare cells and Metal-only changes).
* The partition keeps release 1.2's outline, pins and pin order, which
  ``scripts/outline_record.py`` compares with a record of 1.2's layouts.
* Sign-off reads the kit's own Liberty files, which the flow and flat timing
  read too (run F2).
* Port budgets with 0.15 ns of room over the top's side, which flat timing
  now enforces. The top clocks its reset synchronizer and the stripe
  segment's registers early and holds the partition's inputs to their
  budgets while it repairs.
* The partition's last ECO round judges its sizing on the extraction and
  swaps no pins, and the top's ECO repairs hold to 0.08 ns.

All four configurations pass:

=====================  ==================  ===============================================
Configuration          Verdict             Main figures (slow corner unless stated)
=====================  ==================  ===============================================
bpc_quad               SIGNOFF PASS, 29    setup +0.618 ns, hold +0.068 ns fast, IR drop
                                           0.295%, 35.40 mW
bpc_top                SIGNOFF PASS, 31    setup +0.752 ns, hold +0.070 ns fast, IR drop
                                           0.104%, 158.75 mW
bpc_quad_125           SIGNOFF PASS, 29    setup +0.108 ns, hold +0.068 ns fast, IR drop
                                           0.313%, 37.58 mW
bpc_top_125            SIGNOFF PASS, 31    setup +0.242 ns, hold +0.070 ns fast, IR drop
                                           0.110%, 168.45 mW
=====================  ==================  ===============================================

==================  ===================  ===================  ==================
Flat timing         setup, slow (ns)     hold, fast (ns)      shift setup, slow
==================  ===================  ===================  ==================
8.51 ns (1.2)       +0.661 (+0.566)      +0.070 (+0.057)      +7.496 ns
8.0 ns (1.2)        +0.151 (+0.056)      +0.070 (+0.057)      +6.986 ns
==================  ===================  ===================  ==================

The worst flat path at 8.0 ns lies inside each partition
(``u_timebase.lookup_time[14]`` to ``g_beam[0].u_window.tap_pixel[22]``),
and the partition's own extraction reads it the same. Every partition
budget keeps at least 0.339 ns over the top's side, and the reset's flat
recovery into the partitions is +0.889 ns at 8.0 ns, against +0.056 ns in
1.2. Each partition carries 134 spare cells in 9 groups and the top 142 in
6, listed in the integration notes. The partition's starting utilization is
53.97% with the spares and 53.64% without. Placed cells are 25,867 per
partition and 30,872 at the top, and hold buffers take 3.27% and 2.82%
of their cell area.

Still open: signoff counts mutant survivors 93 in the partition and 14, 18
and 98 at the top, which the project's internal checks catch (run M4). It
checks neither DRC and LVS inside the kit's SRAMs nor the density rules,
and its power leaves out glitch power.

Releases 1.0 to 1.2 are rebuilt from their own commits and were signed off
against the bench of their time, which has no ``beam_off`` case.

Release 1.2
-----------

Release 1.2 of ``bpc_top`` is built and signed off from commit 691a5c4. It adds ``BEAM_OFF``, a
4-bit register of each partition at table address 0x201 that switches
single beams off (interface document, section Table writes), as a
functional ECO on release 1.1's signed-off layouts (specification of that
commit, section Functional ECO beam_off). Its build is runs C11 (``bpc_quad``), T10
(``bpc_top``) and E6 (the ECO on both): one ``make signoff`` from a clean
checkout of 691a5c4 with an empty ``build/``, which took 4 h 16 min
(15,346 s) on 15 cores, passed all 40 steps and exited 0
(``runs/c11_t10_e6_release.rst``). The commits after 691a5c4 change
records, documents and a diagnostic script (``scripts/flat_endpoints.sh``)
that the build does not read.

All eight sign-off configurations pass. Release 1.1's four read as in C10
and T9, since the run rebuilt its layouts exactly. The ECO's four:

=====================  ==================  ===============================================
Configuration          Verdict             Main figures (slow corner unless stated)
=====================  ==================  ===============================================
bpc_quad_beam_off      SIGNOFF PASS, 30    setup +0.672 ns, hold +0.092 ns fast, IR drop
                                           0.288%, 35.21 mW
bpc_top_beam_off       SIGNOFF PASS, 32    setup +0.955 ns, hold +0.079 ns fast, IR drop
                                           0.109%, 158.1 mW
bpc_quad_125_beam_off  SIGNOFF PASS, 30    setup +0.162 ns, hold +0.092 ns fast, IR drop
                                           0.306%, 37.38 mW
bpc_top_125_beam_off   SIGNOFF PASS, 32    setup +0.445 ns, hold +0.079 ns fast, IR drop
                                           0.116%, 167.7 mW
=====================  ==================  ===============================================

The ECO adds 39 cells to each partition (antenna diodes not counted),
resizes six in place and moves or removes none. The top's layout gains,
loses and moves nothing. Hold buffers are 3.00% of the ECO'd partition's
cell area by the project's count. Every project check of both lanes passed: scan shift, four-state
simulation, flat timing, census, hold share, the top's layout, the
partition's floorplan and the ECO's endpoint comparison.

==================  ===================  ===================  ==================
Flat timing         setup, slow (ns)     hold, fast (ns)      shift setup, slow
==================  ===================  ===================  ==================
8.51 ns (1.1)       +0.566 (+0.530)      +0.057 (+0.057)      +7.695 ns
8.0 ns (1.1)        +0.056 (+0.020)      +0.057 (+0.057)      +7.185 ns
==================  ===================  ===================  ==================

No flat margin is thinner than 1.1's. The worst flat path at 8.0 ns is
still the reset's recovery into ``u_quad3``, now into
``u_fetch.offset_address[6]``. ``signoff/pending`` is empty.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* ``eco/beam_off/`` holds the RTL, model, bench and budget patches, the
  partition's edit script, the endpoint comparison and the make rules. 1.1's
  RTL, constraints and scripts are unchanged.
* The partition gains 39 cells and moves, removes or resizes none of 1.1's
  but six cells of the ``stripe_seg`` input cone, which are sized up in
  place. The top's layout is 1.1's, and its GDS holds the new partition.
* Each partition's scan chain 0 grows from 475 to 479 flops.
* The ECO'd partition's maximum budgets of ``phase_in``, ``stripe_seg`` and
  ``rst_n`` are 1.55, 3.25 and 2.85 ns, the top's side that run F1 measured
  on 1.1's layouts.
* ``make signoff`` signs off 1.1 and the ECO, each at both grades, in two
  lanes side by side, and ``make handoff`` writes the ECO'd levels' sets in
  ``build/handoff/beam_off``.
* The bench build binds checks of every synchronizer's asynchronous clear
  (run M3), which fail on mutant 14.

What is still open
~~~~~~~~~~~~~~~~~~

* Flat timing at 8.0 ns leaves +0.056 ns of setup. The 36 ps gained over
  1.1 come from a neighbouring reset net that the ECO's router moved
  (``runs/e1_e5_beam_off.rst``), and a later reroute can take them back.
* Release 1.1's partition was signed off against port budgets kinder than
  its top (run F1). Only the ECO'd partition carries the corrected ones.
* The layouts hold no spare cells, so a later change needs base layers.
* Mutant survivors in signoff, each traced and caught by the project's own
  checks, which signoff cannot count (``runs/misses.rst``).
* signoff checks neither DRC and LVS inside the kit's SRAMs nor the density
  rules, and its power leaves out glitch power.

Release 1.1
-----------

Release 1.1 of ``bpc_top`` is commit cdfa00e. It adds a 125 MHz speed grade
(8.0 ns) to the 117.5 MHz grade of release 1.0, on one layout per level. Its
build is runs C10 (``bpc_quad``) and T9 (``bpc_top``): one ``make signoff``
on a clean checkout with an empty ``build/``, which took 3 h 14 min (11,653 s) on 15
cores (``runs/c10_t9_release.rst``). The checkout was 555eab4 at the start
and cdfa00e from the sign-off steps on. The commits between change the 8.0
ns workload case, the bench script, the 125 MHz configurations and records,
and no file that the flow reads. Later commits change documents and records
only.

All four sign-off configurations pass:

================  ==================  ===============================================
Configuration     Verdict             Main figures (slow corner unless stated)
================  ==================  ===============================================
bpc_quad          SIGNOFF PASS, 29    setup +0.715 ns, hold +0.092 ns fast, IR drop
                                      0.287%, 35.17 mW, die 1,022,472 um2
bpc_top           SIGNOFF PASS, 31    setup +0.969 ns, hold +0.079 ns fast, IR drop
                                      0.109%, 157.9 mW, die 6,559,949 um2
bpc_quad_125      SIGNOFF PASS, 29    setup +0.205 ns, hold +0.092 ns fast, IR drop
                                      0.305%, 37.34 mW
bpc_top_125       SIGNOFF PASS, 31    setup +0.459 ns, hold +0.079 ns fast, IR drop
                                      0.116%, 167.6 mW
================  ==================  ===============================================

Hold buffers are 2.98% of the partition's cell area and 3.05% of the top's.
All 19 steps of ``make signoff`` passed and it exited 0. The project's checks
on the final databases: scan shift through the 5 chains of the partition
and the 26 of the top, the four-state simulation (1,201 checks), flat timing
across both levels in both modes at both periods, the census of both levels'
netlists with and without supplies and of both GDS, the hold-buffer share
(3.00% in the partition by the project's count, 3.05% at the top), the top's
layout and feed points, and the partition's floorplan (52.9% at the start).

==================  ===================  ===================  ==================
Flat timing         setup, slow (ns)     hold, fast (ns)      shift setup, slow
==================  ===================  ===================  ==================
8.51 ns (1.0)       +0.530 (+0.106)      +0.057 (+0.042)      +7.695 ns
8.0 ns              +0.020               +0.057               +7.185 ns
==================  ===================  ===================  ==================

The 117.5 MHz grade's flat margins are wider than release 1.0's, as the
parentheses show. ``signoff/pending`` is empty.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* Constraints of both grades. The SDCs read the core period from
  ``CORE_PERIOD`` (8.51 ns when unset), and the crossing bounds follow it.
  ``make handoff`` writes ``LEVEL.func_125.sdc`` and ``bpc_top.shift_125.sdc``
  beside the 117.5 MHz files. The partition's configuration inputs have a
  3.0 ns budget instead of 4.0 ns.
* One RTL change, with no cycle changed: the phase multiplexer takes its
  selects from a copy of the round's beam slots (specification, section RTL
  freeze).
* The flow builds both levels for 8.0 ns. Port buffers that face a pin stay
  beside it, scan inputs are buffered at their pins, the coefficient table
  is clocked 0.7 ns after its registers, the partition's ECO rounds keep new
  cells in their fence and on their driver's side of the coefficient table
  and mend clock slew on the first round's extraction, and each bit of the
  shared increment runs as a trunk to one buffer per accumulator group
  (``runs/c7_t7_grade.rst``, ``runs/c9_t8_closure.rst``).
* The bench has a workload case made for 8.0 ns, which gives the 125 MHz
  grade its power.

What is still open
~~~~~~~~~~~~~~~~~~

* Flat timing at 8.0 ns leaves +0.020 ns of setup, the thinnest margin of the
  release, on a path that neither level's own sign-off sees whole.
* Three mutants survive in signoff: 93 in the partition, 14 and 98 at the
  top. 93 and 98 are traced as in 1.0 (``runs/m2_mutants.rst``). 14, the
  toggle synchronizer's output flop never reset, is new in this draw and is
  not traced yet (``runs/misses.rst``).
* The partition's second ECO round is sensitive to where its new cells are
  legalized. Its rules now keep them in their fence and on their driver's
  side of the coefficient table (``runs/c9_t8_closure.rst``), but a change
  upstream that fills the north fence could bring the case back.
* ``make handoff`` was run on this build after the sign-off; its manifests
  are ``runs/c10_handoff_manifest.txt`` and ``runs/t9_handoff_manifest.txt``.
* Signoff does not check DRC and LVS inside the kit's SRAMs or the density
  rules, and its power figure leaves out glitch power.


Release 1.0
-----------

Release 1.0 of ``bpc_top`` is commit 5bd7072. Its build is runs C6
(``bpc_quad``) and T6 (``bpc_top``): one ``make signoff`` on a clean checkout
of that commit with an empty ``build/``, which took 3 h 43 min on 15 cores,
followed by ``make handoff`` in the same folder. The run record is
``runs/c6_t6_release.rst``. Later commits change documents, records, the
project's bench and the rule by which ``make signoff`` reads a verdict, and
none of the files that the build reads.

Both levels are signed off:

==========  ==================  =========================================================
Level       Verdict             Main figures (slow corner unless stated)
==========  ==================  =========================================================
bpc_quad    SIGNOFF PASS, 29    setup +0.237 ns, hold +0.100 ns fast, IR drop 0.201%,
                                34.55 mW, hold buffers 3.32%, die 1,022,472 um2
bpc_top     SIGNOFF PASS, 31    setup +0.308 ns, hold +0.065 ns fast, IR drop 0.100%,
                                155.5 mW, hold buffers 2.65%, die 6,559,949 um2
==========  ==================  =========================================================

The project's checks on the final databases all pass: scan shift through the
5 chains of the partition and the 26 of the top, the four-state simulation
(1,201 checks), flat timing across both levels (setup +0.106 ns, hold +0.042
ns at the fast corner, recovery into the partitions +0.207 ns, and in shift
mode setup +7.566 ns and hold +0.042 ns, run by hand on the build's sign-off
outputs, since ``make signoff`` then timed the functional mode only), the census of
both levels' netlists with and without supplies and of both GDS, the
hold-buffer share, the top's layout and feed points, and the partition's
floorplan. Each figure of the README's table of targets was compared with
this run's logs and reports, and each matches.

``signoff/pending`` is empty.

What chip integration receives
------------------------------

``make handoff`` writes one folder per level under ``build/handoff``, with a
manifest of checksums and the commit (copies in
``runs/c6_handoff_manifest.txt`` and ``runs/t6_handoff_manifest.txt``):

========================================  ===============================================
File                                      Contents
========================================  ===============================================
``LEVEL.gds``                             layout, the partition's GDS merged at the top
``LEVEL.lef``                             abstract with pins, obstructions by layer and
                                          antenna areas on every signal pin
``LEVEL_CORNER.lib``                      timing view per corner, each written in a
                                          session of its own
``LEVEL.v``, ``LEVEL_pg.v``               final netlist without and with supply pins
``LEVEL.CORNER.spef``                     extracted parasitics, slow, typical and fast
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   constraints of the two modes
``LEVEL.pins``                            routed pin positions by edge and order
``bpc_top.pin_order.cfg``                 the pin order the floorplan reads (top only)
``LEVEL.census.rpt``,                     cell census against the approved list, of the
``LEVEL_pg.census.rpt``                   netlists and of the GDS
``LEVEL.views.rpt``                       consistency of pins, LEF, netlists and Liberty
========================================  ===============================================

In C6 and T6 the views check passed 8 of 8 items in the partition and 9 of 9
at the top, and every census passed. The integration notes give the outline,
supplies, clocks, budgets, resets, scan chains and what was not checked.

Known limits
------------

* ``make signoff`` ended with status 2 in this run. Its rule for a level's
  verdict wanted the last line to be exactly ``SIGNOFF PASS``, and signoff
  1.6d adds the level's name and counts. Both logs read ``SIGNOFF PASS``. The
  rule is corrected after the release (d7c7fa9), and with it ``make signoff``
  on the same build passed all 14 steps and exited 0.
* The hand-off manifests record the tree as changed in one file,
  ``runs/signoff.csv``, which ``signoff --record`` rewrites during the run.
* Four mutants survive in signoff's mutant check (93 in the partition, 13,
  17 and 98 at the top). None changes an output in functional use, and the
  project's bench catches each with an internal check that signoff cannot
  count (``runs/m2_mutants.rst``).
* Signoff does not check DRC and LVS inside the kit's SRAMs or the density
  rules, and its power figure leaves out glitch power, because the activity
  comes from a simulation without cell delays.
