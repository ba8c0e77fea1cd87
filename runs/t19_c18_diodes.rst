T19 to T20: the base row's clock and the partition's side-edge diodes
=====================================================================

T19 is the top built again from synthesis on C16's final views, with the
advance's base row clocked late. It passed global route and stopped in the
diode stage, on the partitions' scan inputs. C17 and C18 give the
partition diodes of its own at those inputs: C17 placed them before global
placement and stopped at global route, C18 adds them in the diode stage.
T20 is the top from synthesis on C18's views, routed to GDS. C19 is the
partition again with the fix for a fault that T20's census found. All are
working builds on 15 cores, C19 in a build folder of its own.

The base row, T19
-----------------

T18 stopped at global route at -0.100 ns at 8.0 ns, from the error
registers (``expected_time_negated``) through the 34 x 34-bit Booth rows to
``advance_base``. On T18's database the base row's flops sat on a leaf of
the free tree 0.36 ns ahead of the mean of the top's flops, and the error
registers 0.13 ns after it. The base row's only loads are the addend of the
advance's own rows, whose register is already clocked 0.25 ns late. So the
tree stage now hangs the base row's flops on the trunk at the same 0.25 ns
after the mean (``late_capture_registers`` in ``flow/bpc_top/clock.tcl``),
in groups of at most eight, the clock fanout limit::

   [INFO FLW-0161] late_register_0_0: target 3.938 ns, reached 3.896 ns from clknet_leaf_35_clock_north_tap_net_regs through 2 buffers
   [INFO FLW-0354] 34 registers of u_predictor.advance_base* in 5 groups at 3.931 ns, target 3.938 ns

Placement is T18's to the picosecond (+0.008 ns), since the change acts in
the tree stage.

===============================  ======================  ======================
Stage, 8.0 ns, setup / hold      T18                     T19
===============================  ======================  ======================
placement (ideal clocks)         +0.008 / --             +0.008 / --
clock tree, after repair         +0.092 / +0.053         +0.097 / +0.046
global route, after repair       -0.100 / +0.100         +0.038 / +0.100
worst base-row path, groute      -0.100                  +0.118
hold buffers at global route     828 (2.43%)             863 (2.54%)
global-route overflow            0                       0
===============================  ======================  ======================

Hold is the flow's figure at the fast corner. T19's worst path at global
route is ``settings_write`` to ``pos_ref_quarters[33]`` (12 levels, +0.038
ns), above the flow's start limit of -0.05 ns for detailed routing.

The diode stage, T19
--------------------

The diode stage added 116 diodes and then stopped::

   [INFO FLW-0330] 116 diodes added at block inputs and at gates that block outputs drive
   block input pins 1004, gates driven by block outputs 152, farthest diode 39.2 um (reach 50 um)
   missing 28
     u_quad0/scan_en: diode 599.8 um away on net17635
   [ERROR FLW-0326] 28 block pins or gates without their diode, see build/bpc_top/reports/groute_diodes.rpt

The 28 pins are the seven inputs on each partition's west edge:
``scan_en``, ``scan_mode`` and ``scan_in[0]`` to ``scan_in[4]``, 570 to 757
um above the partition's south edge. The top keeps no rows beside a
partition, so the nearest sites lie in the strips, 436 to 600 um away.

The fix is in the partition. Its inputs on the west and east edges
(``port_diode_edges`` in ``flow/bpc_quad/setup.tcl``) get a diode each in
the partition's own rows beside the pin. The partition's abstract already gives a
pin the diffusion area of a diode that joins it on the pin's layer or
below, and the top now leaves out a partition input that the abstract gives
a diode (``block_diode_pins`` in ``flow/lib/macro_diodes.tcl``), in its
diode stage, its ECO and its checks as well as in the tree stage's diodes.
C16's abstract already gave two north-edge inputs such an area, from
diodes that the partition's router had added (``phase_in[49]`` and
``stripe_seg[4]``), so those two are left out too.

The partition, C17 and C18
--------------------------

C17 is commit 3ed1d6f built from synthesis, C18 commit 51a915e from C16's
global route.

C17 placed the seven port diodes before global placement, with the SRAM
diodes (``FLW-0332``: 1,055 diodes). That moved the placement, and global
route's first hold repair (111 buffers) left seven cells with no site, two
hold buffers and five scan flops of the first row buffer's packing
registers, all at the core's west edge in the band below that row buffer::

   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  g_pair\[0\].u_row_buffer.packed_a\[0\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

That band's 21 rows were 81 to 96% full after the tree. In the failing
state no row of it had a gap as wide as a scan flop (16.8 um) within the
legalizer's reach of 500 sites (240 um) from the west edge, and the nearest
such gaps lay 276 to 419 um east. C16 passed the same stage with the same
flow but for the port diodes, so the band has little room to spare. This
is listed in ``misses.rst``.

C18 adds the port diodes in the diode stage instead, after global route,
where the interpolator band beside the scan pins has free sites. Placement
then adds exactly C16's diodes, so C18's placement, tree and global route
are C16's. The working build took C16's ``groute.odb`` for them (``make -o
build/bpc_quad/groute.odb``). A separate build of commit 51a915e from
synthesis to global route, in a build folder of its own, checks that
claim: its ``groute.odb`` written out as DEF is identical to C16's, and
its global route reads C16's +0.069 ns at 8.0 ns and +0.075 ns of fast
hold. The diode stage::

   [INFO FLW-0330] 11 diodes added at block inputs and at gates that block outputs drive
   [INFO FLW-0333] 1 diodes moved back within reach after legalization
   block input pins 1050, gates driven by block outputs 0, side-edge input ports 7, farthest diode 45.9 um (reach 50 um)
   missing 0

The rule on the GDS
-------------------

The partition's rule, run as ``make signoff`` gives it (``-o
build/bpc_quad/antenna``), first failed with no report: KLayout took the
relative report path from the layout's folder, behind ``build``'s link::

   ERROR: RuntimeError: Unable to open file: /var/cache/bpc/w31build/bpc_quad//build/bpc_quad/antenna/antenna.lyrdb (errno=2)

C16's run had been given an absolute folder. ``scripts/antenna_gds.sh`` now
makes both paths absolute, and ``tests/test_antenna_gds.sh`` runs it with
relative paths from another folder, a case that fails on the script before
the fix.

C18's sign-off
--------------

``signoff run`` of ``bpc_quad_125`` and ``bpc_quad`` (``-j 4``, without
``--record``) on C18 passed every check but ``record``, which compares the
wire length with release 2.2's recorded figure::

   fail wire_length_um: 1.4372e+06, recorded as 1.3987e+06 (within 2.8e+04)
   SIGNOFF FAIL bpc_quad_125 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

=====================================  ===============  ===============
Figure (signoff)                       C16              C18
=====================================  ===============  ===============
diodes at the scan inputs              none             7
setup at 8.51 ns, slow                 +0.624 ns        +0.579 ns
setup at 8.0 ns, slow                  +0.114 ns        +0.069 ns
hold, fast                             +0.071 ns        +0.058 ns
IR drop at 117.5 MHz, VDD / VSS        0.486 / 0.215%   0.495 / 0.262%
IR drop at 125 MHz, VDD / VSS          0.516 / 0.228%   0.526 / 0.279%
power at 8.51 / 8.0 ns                 35.62 / 37.79    35.52 / 37.68
                                       mW               mW
placed cells                           27,033           27,043
antenna rule on the GDS                0 gates over     0 gates over
                                       a limit          a limit
=====================================  ===============  ===============

C18's worst setup path at 8.0 ns lies inside an interpolator
(``carry_row[16]`` to ``clamped[6]``), 0.045 ns below C16's. The two
builds are the same up to global route, so the difference comes from the
diode stage onward, through detailed routing and the ECO rounds. It was not
looked into further.

The top, T20
------------

T20 is commit 51a915e's top from synthesis on C18's views, through the
ECO to GDS. The diode stage now leaves out the nine partition inputs whose
diodes the abstract shows (the seven scan inputs, ``phase_in[49]`` and
``stripe_seg[4]``), and no pin is missing a diode at any stage::

   [INFO FLW-0354] 34 registers of u_predictor.advance_base* in 5 groups at 4.046 ns, target 4.069 ns
   [INFO FLW-0330] 78 diodes added at block inputs and at gates that block outputs drive
   block input pins 968, gates driven by block outputs 152, side-edge input ports 0, farthest diode 44.0 um (reach 50 um)
   missing 0

===============================  =======================
Stage, 8.0 ns, setup / hold      T20 (flow)
===============================  =======================
clock tree, after repair         +0.045 / +0.025
global route (overflow 0)        +0.033 / +0.100
ECO, on the extraction           +0.074 / +0.075
===============================  =======================

Detailed routing ended with no violation and no antenna violation, the
ECO's reroute likewise, and the ECO left 977 hold buffers (2.84% of the
cell area). The worst setup path at 8.0 ns is the port budget of
``phase_in[48]`` of ``u_quad0``, +0.074 ns.

``signoff run`` of ``bpc_top`` and ``bpc_top_125`` (``-j 4``, without
``--record``, with C18's partition runs) passed every check but
``levels``, which fails because C18's own runs fail ``record``, and, at
8.0 ns, ``record``, which finds setup +0.213 ns against release 2.2's
recorded +0.048 ns. DRC, LVS, the router's antenna check, ``electrical``
and ``clocks`` pass::

   SIGNOFF FAIL bpc_top (not signed off): 31 passed; failed: levels; not applicable: frozen, rebuilt
   SIGNOFF FAIL bpc_top_125 (not signed off): 30 passed; failed: levels, record; not applicable: frozen, rebuilt

=====================================  ==================  ==================
Figure (signoff)                       T16 (release 2.2)   T20
=====================================  ==================  ==================
setup at 8.51 ns, slow                 +0.558 ns           +0.723 ns
setup at 8.0 ns, slow                  +0.048 ns           +0.213 ns
hold, slow / fast                      +0.145 / +0.079 ns  +0.214 / +0.075 ns
IR drop at 117.5 MHz, VDD / VSS        0.095 / 0.088%      0.095 / 0.094%
power at 8.51 / 8.0 ns                 160.37 / 170.05 mW  161.07 / 170.80 mW
placed cells                           41,529              40,879
=====================================  ==================  ==================

The worst setup path at 8.0 ns is still the base row
(``expected_time_negated[15]`` to ``advance_base[32]``), now 0.213 ns
clear.

Flat timing across both levels (``scripts/flat_timing.sh`` on these runs)
passes in both modes at both grades. At 8.0 ns its worst path is C18's
interpolator path at +0.069 ns, below the project's target of +0.10 ns,
which stays in ``signoff/pending`` (``flat_timing_125``). The least room
over the top's side is 0.177 ns (the minimum of ``pix_in_*``), and
``phase_in`` has 0.437 ns. Shift-mode hold at the fast corner reads +0.023
ns (T17: +0.053 ns).

=========================  ==================  ==================
Flat timing                8.51 ns             8.0 ns
=========================  ==================  ==================
setup, slow                +0.579 ns           +0.069 ns
hold, slow / fast          +0.184 / +0.058 ns  +0.184 / +0.058 ns
shift hold, fast           +0.023 ns           +0.023 ns
sample gate, slack         +3.724 ns           +3.214 ns
=========================  ==================  ==================

The project's other checks on T20: scan shift simulation, four-state
simulation, hold-buffer share, the top's layout check, spares and outline
pass. The census fails, as below.

The rule on the top's GDS, with the partitions' and SRAMs' own metal and
gates, finds two gates over the limit, where the clean-checkout build of
b4e022c had two at 233::

   gates over an antenna limit 2, report items 10
     bpc_top gate at (2371.70, 1417.98): Ant.b_Metal3 ratio 200.5, then 4 more rules
     bpc_top gate at (2373.06, 1420.06): Ant.b_Metal3 ratio 200.5, then 4 more rules

Both are the cumulative ratio up to Metal3 (194.3 of it on Metal3 itself)
against 200, with no driver or diode joined at or below Metal3. They lie
in the footprint of ``_64070_`` (``sg13g2_a22oi_1``) in the north strip,
in the second accumulator group, on nets of the top's own logic and not
at a partition pin. The router's check passed them, because it counts the
driver wherever the net reaches it. So the diodes at the hardened blocks
cleared the faults of the kind reported, and the rule now finds the same
kind of fault on the top's own nets. Closing it needs the flow to read the
rule's findings back and put a diode beside each gate it names before the
last reroute. That has not been written. The step ``antenna_bpc_top``
fails, and the item stays in ``signoff/pending``.

The census of the final netlists found one fault in the partition, seen
four times at the top::

   census: VIOLATION: netlist: u_quad0/coefficient_table_clock_crossing_126769 (sg13g2_buf_16, clock-only) drives net u_quad0/coefficient_table_clock_crossing_net_126769, which is not a clock net: it feeds no pin but antenna diodes

In C18's first ECO round the slew mend sized that crossing buffer up to
``buf_16`` and the router gave its clock net a diode (``ANTENNA_111``). In
the second round the flop's pin was still over the slew limit and was hung
on a buffer of its own, which left the crossing buffer driving only the
diode. The idle-buffer removal counted the diode as a load. It now treats
a clock net with nothing but diodes as idle and removes the buffer with
its diodes (commit d7b4348). On C18's ECO database it removes that buffer
and the three upstream buffers that fed only it. C18 and T20 were built
before the fix, so their census fails.

The partition with the fix, C19
-------------------------------

C19 is commit d7b4348's partition from C18's scan database, through the
ECO to GDS and views, in a build folder of its own, so that T20's files
stayed as they were. Its clock tree and global route read as C18's (+0.147
and +0.069 ns at 8.0 ns). The ECO's second round removed eight idle clock
buffers where C18's removed four, and the census of C19's final netlist
and GDS passes::

   [INFO FLW-0168] 8 clock buffers left idle removed
   census: PASS, report in build/bpc_quad/reports/census_final.rpt

The rule on C19's GDS finds no gate over a limit::

   gates over an antenna limit 0, report items 0

The flow's own figures after C19's ECO are +0.059 ns of setup at 8.0 ns
and +0.058 ns of fast hold (C18: +0.069 and +0.058 ns). Signoff and the
top were not run on C19.

