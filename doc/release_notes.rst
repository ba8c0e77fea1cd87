Jessamine-BPC release notes
===========================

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
