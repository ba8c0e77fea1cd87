Jessamine-BPC integration notes
===============================

Jessamine-BPC is the beam-position corrector of the 16-beam modulator ASIC.
The chip receives it as one hard block, ``bpc_top``, built in IHP SG13G2 with
the yield-approved subset of the kit's standard cells. A strip along the south
edge holds the hub port registers and the packet front end. A strip along the
north edge holds position capture, the predictor and the sixteen beam
accumulators. Between the strips stand four copies of the hardened partition
``bpc_quad`` (``u_quad0`` to ``u_quad3`` from west to east), each serving four
beams with four of the kit's SRAMs. The ports, packets, registers and cycle
timing are given in the Jessamine-BPC interface document, and the reasons
behind them in the specification.

These notes cover what the chip needs in order to place, supply, clock, reset,
test and time the block. The measured figures come from the release build of
commit 5bd7072, which ``make signoff`` and ``make handoff`` made from a clean
checkout: run C6 for ``bpc_quad`` and run T6 for ``bpc_top``. Every measured
figure names the run that made it, in its table or beside it. Settings and
budgets are design values and name no run.

Outline and pins
----------------

The block is a rectangle with its origin at the south-west corner. The
partitions stand in one row with channels of 28.80 um between them and beside
them. Each partition stands a whole number of strap pitches east of the one
before, so that the top's supply straps line up with the partitions' own.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Outline of ``bpc_top``
     - 3,623.04 x 1,810.62 um
     - T6
   * - Outline of ``bpc_quad``
     - 869.76 x 1,175.58 um
     - C6
   * - Partition origins in the top
     - x = 28.80, 927.36, 1,825.92 and 2,724.48 um, all at y = 223.02 um, unrotated
     - T6
   * - Signal pins
     - 335 (259 south, 22 north, 28 west, 26 east)
     - T6
   * - Pin shape
     - 0.2 x 0.8 um on the die edge
     - T6

The pins are on Metal4 along the south and north edges and on Metal3 along
the west and east edges. The order along each edge is fixed by
``flow/bpc_top/pin_order.cfg``, which ``flow/bpc_top/make_pin_order.py``
writes and the floorplan reads. The routed position of every pin (edge, layer
and centre) is in ``build/bpc_top/final.pins``, which the hand-off set carries
as ``bpc_top.pins``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Position (run T6)
   * - south, west to east
     - For each beam b from 0 to 15: ``hub_in_data[8b]`` to ``hub_in_data[8b+7]``,
       then ``hub_out_data[8b]`` to ``hub_out_data[8b+7]``. ``hub_in_valid``,
       ``hub_in_cfg`` and ``hub_out_valid`` sit between beams 7 and 8.
     - x = 38.88 to 3,584.16 um, about 13.74 um apart
   * - north, west to east
     - ``pos_in_data[0]`` to ``pos_in_data[15]``, ``pos_in_first``,
       ``pos_in_valid``, ``pos_rst_n``, ``pos_clk``, ``clk``, ``rst_n``
     - x = 1,536.48 to 1,825.44 um, with ``clk`` at the centre (1,811.52 um)
   * - west, south to north
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``scan_in[25]``
     - y = 17.64 to 201.60 um
   * - east, south to north
     - ``scan_out[0]`` to ``scan_out[25]``
     - y = 17.64 to 201.60 um

The hub pins spread evenly under the four partitions, so each partition
stands above its own beams' pins and the frozen hub layout meets them in its
own order.

Supply straps and the chip grid
-------------------------------

The block uses Metal1 to Metal5 for its signals and its own grid, and its
supply pins are vertical TopMetal1 straps of ``VDD`` and ``VSS``. TopMetal2
belongs to the chip. The top's straps continue the partitions' straps, with
the same width and pitch and with each ``VDD`` strap half a pitch east of a
``VSS`` strap. Positions and counts below are those of the abstracts of runs
T6 and C6, with x counted from each level's west edge.

.. list-table::
   :header-rows: 1

   * - Strap
     - ``bpc_top``
     - ``bpc_quad``
   * - Layer, width
     - TopMetal1, 2.2 um
     - TopMetal1, 2.2 um
   * - Pitch of one net
     - 74.88 um
     - 74.88 um
   * - First ``VSS`` centre
     - x = 52.32 um
     - x = 23.52 um (18.72 um from its core)
   * - First ``VDD`` centre
     - x = 89.76 um
     - x = 60.96 um
   * - Straps
     - 48 ``VSS``, 47 ``VDD``
     - 12 ``VSS``, 11 ``VDD``

Over the partitions the straps are the partitions' own pins. They are drawn in
the top's GDS but are not pins of the top's abstract. The top's abstract (run
T6) gives as supply pins the strap pieces in the two strips (y of about 7 to
227 um and 1,395 to 1,804 um) and three ``VDD`` straps in the channels at
x = 913.44, 1,812.00 and 2,710.56 um, which run the full height.

The block's IR drop was computed for the following chip grid, and the chip's
grid must match it or the drop must be computed again:

* horizontal TopMetal2 straps, one per net every 149.76 um (twice the
  TopMetal1 pitch)
* the first ``VDD`` strap at y = 74.88 um, half a pitch above the block's
  south edge, and each ``VSS`` strap half a pitch above a ``VDD`` strap (the
  first at y = 149.76 um)
* a via stack at every crossing of a TopMetal2 strap with a TopMetal1 strap of
  the same net, over the partitions as well as over the strips

``scripts/power_sources.py`` finds these crossings in the top's final DEF
(``make power-sources``, with ``--pitch`` for another pitch) and writes them
as feed points into the top's sign-off power settings, whose header states
the grid.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal2 straps
     - Feed points
     - Of which on the top's abstract pins
     - Run
   * - ``VDD``
     - 12
     - 564 (12 x 47)
     - 256
     - T6
   * - ``VSS``
     - 12
     - 576 (12 x 48)
     - 192
     - T6

More than half of the feed points lie over the partitions, where a chip flow
that reads only the top's abstract will place no via. Those vias must be added
from the partitions' straps in the GDS, or the drop must be computed again
with only the crossings at the top's pins.

IR drop
-------

The block's static IR drop may be at most 3% per rail, shared as 1.5% in the
top and 1.5% in a partition. Both analyses take their feed points as ideal
supplies, so the chip's own drop up to the feed points is not in these
figures. The top is fed at the chip grid's crossings above, and a partition
over its own TopMetal1 pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - ``VDD``
     - ``VSS``
     - Share
     - Run
   * - ``bpc_top``
     - 564 and 576 feed points
     - 0.100% (1.08 mV)
     - 0.094% (1.01 mV)
     - 1.5%
     - T6
   * - ``bpc_quad``
     - its 11 and 12 TopMetal1 pins
     - 0.201% (2.17 mV)
     - 0.195% (2.11 mV)
     - 1.5%
     - C6
   * - both levels, summed
     -
     - 0.301%
     - 0.289%
     - 3%
     - T6, C6

For the chip's supply budget, the workload bench at the slow corner gives
155.5 mW for the block (run T6), in which each partition counts with the
34.55 mW of its own run (C6). This is an estimate, because the activity comes
from a simulation without cell delays, so glitch power is left out.

Clocks
------

``clk`` and ``pos_clk`` are asynchronous to each other, and the chip may run
them with any phase relation. The position sample's toggle and holding
register (position and time stamp) are the only paths from ``pos_clk`` to
``clk``. ``pos_rst_n`` also enters the ``clk`` domain through a synchronizer
of its own, and ``rst_n`` enters the ``pos_clk`` domain through one that
clears the ``pos_clk`` time counter (see the specification, section Clocks,
resets and modes). Both SDCs bound the crossing paths at one core period
without clock latency and leave them without a hold check. Setup is timed at
the slow corner with 5% OCV, and hold at the slow and the fast corner.

``pos_clk`` may stop between words and may start late. No word is taken while
it is stopped, and the release of ``pos_rst_n`` waits for its edges. The
time counter stops with it, so after a stop within a stripe the hub
writes POS_REF again before the reference is used (interface, Position
samples).

The block has two speed grades on the same layout, 117.5 MHz and 125 MHz.
Only ``clk``'s functional period differs. The committed SDCs read it from the
environment variable ``CORE_PERIOD`` and use 8.51 ns when it is not set. The
hand-off set carries an SDC of each grade, in which the period is written
out (below).

=========  ==========================  ==================  ==========================
Clock      Functional                  Scan shift          Setup / hold uncertainty
=========  ==========================  ==================  ==========================
clk        117.5 MHz (8.51 ns), or     25 MHz (40 ns)      0.26 / 0.05 ns
           125 MHz (8.0 ns)
pos_clk    40 MHz (25 ns)              25 MHz (40 ns)      0.75 / 0.05 ns
=========  ==========================  ==================  ==========================

The port budgets count from the mean clock arrival. The SDC's
``at_mean_arrival`` takes the mean over the top's own registers of a clock,
midway between early and late arrival, and sets every port delay against the
clock pin of the register nearest that mean (``-reference_pin``). Every port
is registered at its pin, and sign-off holds each port register within 0.5 ns
of the mean for ``clk`` and 0.75 ns for ``pos_clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (sign-off)
     - Worst port register off the mean (sign-off)
     - Insertion delay, earliest to latest register (flow)
     - Run
   * - clk
     - slow
     - 3.359 ns
     - 0.387 ns, over 269 port registers
     - 3.098 to 3.759 ns, 2,625 registers
     - T6
   * - clk
     - typical
     - 2.104 ns
     - 0.203 ns
     -
     - T6
   * - clk
     - fast
     - 1.419 ns
     - 0.104 ns
     - 1.173 to 1.389 ns
     - T6
   * - pos_clk
     - slow
     - 0.993 ns
     - 0.022 ns, over 36 port registers
     - 1.029 to 1.082 ns, 69 registers
     - T6
   * - pos_clk
     - typical
     - 0.628 ns
     - 0.017 ns
     -
     - T6
   * - pos_clk
     - fast
     - 0.414 ns
     - 0.007 ns
     - 0.374 to 0.388 ns
     - T6

The flow's figures are taken after the top's ECO round on its scaled
extraction, late arrival at the slow corner and early at the fast one. Scan
shift uses the same trees.

Inside the top, each partition's ``clk`` pin is fed ahead of the top's
registers by the partition's own mean register arrival, which its Liberty
view carries as a comment. The comment takes late arrival at the slow and
typical corners and early arrival at the fast one, while the partition's
sign-off measures the mean midway between the two.

.. list-table::
   :header-rows: 1

   * - Partition's mean register arrival
     - Slow
     - Typical
     - Fast
     - Run
   * - Liberty view's comment
     - 2.301 ns
     - 1.461 ns
     - 0.875 ns
     - C6
   * - sign-off of ``bpc_quad``
     - 2.255 ns
     - 1.428 ns
     - 0.967 ns
     - C6
   * - partition pins ahead of the top's neighbouring flops, after the top's
       ECO round
     - 2.125 to 2.366 ns
     -
     - 0.801 to 0.883 ns
     - T6

Port budgets
------------

Each budget is the share of the cycle that lies outside the block, counted
from the mean clock arrival above. Every port has a ``sg13g2_buf_2`` driver
and a 20 fF load in both modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Mode
   * - ``hub_in_*``
     - clk
     - 3.4 ns (input)
     - 0.0 ns
     - func and shift
   * - ``hub_out_*``
     - clk
     - 3.8 ns (output)
     - 0.0 ns
     - func and shift
   * - ``pos_in_*``
     - pos_clk
     - 12.5 ns (input)
     - 0.0 ns
     - func and shift
   * - ``scan_in[0:24]``, ``scan_out[0:24]``
     - clk
     - 2.0 ns
     - 0.0 ns
     - func
   * - ``scan_in[25]``, ``scan_out[25]``
     - pos_clk
     - 2.0 ns
     - 0.0 ns
     - func
   * - ``scan_in[0:24]``, ``rst_n``, ``scan_out[0:24]``
     - clk
     - 10.0 ns
     - 0.0 ns
     - shift
   * - ``scan_in[25]``, ``pos_rst_n``, ``scan_out[25]``
     - pos_clk
     - 10.0 ns
     - 0.0 ns
     - shift
   * - ``rst_n``, ``pos_rst_n``
     - none
     - one core period (8.51 or 8.0 ns) maximum delay, without clock latency
     - no hold check
     - func

For example, at the slow corner ``clk`` reaches the mean register 3.359 ns
after the block's ``clk`` pin (run T6). A ``hub_in_*`` bit launched by the
chip at a ``clk`` edge must therefore reach its pin within 3.359 + 3.4 =
6.759 ns of that edge at the block's ``clk`` pin, and must not change before
3.359 ns after it. Uncertainty and OCV come on top of this.

The partition's own port budgets lie inside the top and are given in the
specification, section Timing. Sign-off met every budget and every internal
path at both levels, and the project's flat timing, which reads both levels'
netlists and parasitics together, met every path across the hierarchy:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack
     - Run
   * - ``bpc_top`` setup, func, slow / typical / fast
     - +0.308 ns (``u_predictor.inc[26]`` to a rate register) / +3.180 ns / +3.768 ns
     - T6
   * - ``bpc_top`` hold, func, slow / typical / fast
     - +0.107 ns / +0.082 ns / +0.065 ns (``hub_out_data[15]``)
     - T6
   * - ``bpc_top`` recovery and removal, func
     - recovery +0.764 ns slow, removal +0.382 ns fast
     - T6
   * - ``bpc_top`` shift
     - setup +7.569 ns slow, hold +0.065 ns and removal +0.109 ns fast
     - T6
   * - ``bpc_quad`` setup / hold, func, slow / typical / fast
     - +0.237 / +1.890 / +2.777 ns, hold +0.290 / +0.174 / +0.100 ns
     - C6
   * - flat, both levels, func, slow / fast
     - setup +0.106 / +3.730 ns, hold +0.111 / +0.042 ns, recovery into the
       partitions +0.207 ns slow
     - T6 on C6
   * - flat, both levels, shift, slow / fast
     - setup +7.566 / +8.155 ns, hold +0.111 / +0.042 ns
     - T6 on C6

The top's sign-off times each partition by its Liberty view, so its figures
are estimates wherever a path enters or leaves a partition. Flat timing
covers those paths with the partitions' own netlists and extraction.

Resets
------

Both resets are low active and may come from any source, asynchronous to
either clock. Each asserts its registers at once and is released through a
two-flop synchronizer, so its clock must run for the release to take effect.
A reset of one domain alone leaves the other domain's state alone, apart from
the time counter on ``pos_clk``, which the core reset clears and only
the core reads. What each reset clears is listed in the interface document,
section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Release
   * - ``rst_n``
     - every ``clk`` register of the top, and each partition's ``rst_n`` pin
       from the top's synchronizer; through a synchronizer of its own on
       ``pos_clk``, the time counter
     - The core leaves reset at the second rising ``clk`` edge after ``rst_n``
       rises. Core edges are numbered from the third, edge 0, which is the
       first at which a core register can change. Hub words sampled before
       edge 0 are ignored, and ``hub_out_valid`` is 0 up to edge 16 and 1 from
       edge 17 on.
   * - ``pos_rst_n``
     - the position capture on ``pos_clk``, and through a second synchronizer
       and two more ``clk`` flops the core's sample gate
     - The first position word accepted is the one sampled at the third
       ``pos_clk`` edge after ``pos_rst_n`` rises. The sample gate turns on at
       the second core edge after the fall and off at the fourth core edge
       after the rise, so the reset makes no false sample.

With ``scan_mode`` at 1, each synchronized reset follows its pin, so the
tester controls every register's reset directly. The shift SDC therefore times
``rst_n`` and ``pos_rst_n`` as tester inputs against their clocks, hold
included, while the functional SDC bounds only their assertion.

Scan
----

Scan uses the kit's scan flip-flops, stitched by placement into chains that
each stay in one clock domain. There are no lockup latches, since stand-alone
latches are not on the approved list. Chain n runs from ``scan_in[n]`` on the
west edge to ``scan_out[n]`` on the east edge, whose last flop drives the pin
through a ``sg13g2_buf_2`` of its own. The lengths below are those of the
chain reports (``build/bpc_quad/reports/scan_chains.rpt`` and
``build/bpc_top/reports/scan_chains.rpt``, and for release 1.2 the ECO's
``build/beam_off/root/build/bpc_quad/reports/scan_chains.rpt`` of commit
691a5c4).

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
     - Clock
     - Flops per chain, 1.1
     - Flops per chain, 1.2
     - Flops per chain, 2.0
     - Flops per chain, 2.2
     - Run
   * - 5q to 5q+4 (0 to 19)
     - partition ``u_quadq``, its chains 0 to 4
     - clk
     - 475, 475, 475, 475, 475
     - 479, 475, 475, 475, 475
     - 476, 476, 476, 476, 475
     - 476, 476, 476, 476, 475
     - C10, E6, C13, C15
   * - 20 to 24
     - the top's own
     - clk
     - 525
     - 525
     - 525
     - 560, 560, 559, 559, 559
     - T9, T12, T15
   * - 25
     - the top's own
     - pos_clk
     - 69
     - 69
     - 69
     - 140
     - T9, T12, T15

That is 12,194 scan flops in release 1.1 (4 x 2,375 + 2,694), 12,210 in
release 1.2 and revision B (4 x 2,379 + 2,694) and 12,453 in release 2.2
(4 x 2,379 + 2,937). Release 1.2's ECO put the
four ``BEAM_OFF`` flops of each partition at the head of its chain 0, so top
chains 0, 5, 10 and 15 grew from 475 to 479 flops. Revision B stitches the
partition's 2,379 flops afresh into chains of 476 and 475. The position
reference in time (releases 2.1 and 2.2) adds 243 flops to the top. A load takes 560 shift cycles, 22.4 us at 25 MHz. The spare flops are on no chain.
Release 1.0 had 475 and 474 flops in the partition's chains (run C6).

Shift runs both clocks at 25 MHz with ``scan_en`` and ``scan_mode`` at 1.
``scan_en`` selects every flop's scan input and opens every clock gate through
its test enable (``sg13g2_slgcp_1``). ``scan_mode`` makes the synchronized
resets follow their pins. In functional use both must be held at 0, which the
functional SDC assumes by case analysis. The shift simulation of the final
netlists passed through the partition's 5 chains on their own (run C6) and
through all 26 chains of the top with the partitions linked in (run T6).

Spare cells
-----------

From revision B both levels hold spare cells for a later change in the metal
layers alone. Each level's groups stand where its plan puts them
(``flow/bpc_quad/spares.cfg``, ``flow/bpc_top/spares.cfg``), fixed before
global placement. Every input of a spare is tied low through a ``tielo`` of
its group and every output is open, so a spare flop is held in reset, off the
clock tree and off the scan chains. Every spare is named
``spare_<group>_<cell>_<n>`` and its ties ``spare_<group>_tielo_<n>``.
The tables below are written by ``scripts/check_spares.py`` from the plan and
each level's final DEF (``make spares-check``), which also checks the counts,
places, ties and open outputs against the plan.

.. include:: spares_bpc_quad.rst

.. include:: spares_bpc_top.rst

The partition's three ``pins`` groups, with all 30 of its spare taps, stand in
the south band right beside the configuration pins, because a tap must stand
next to the driver of the net it taps (run E1). Every partition holds the same
spares, so the chip holds four times the partition's list and the top's once.

Metal-only changes on revision B
--------------------------------

A change that the spares can build keeps the base layers (every cell, fill
and diode in its place) and alters only the routing layers and vias. It is
made on the final database of the level that it changes:

1. Write the change as edits of the netlist: which spare of which group takes
   which function, and the nets that each of its pins joins. A spare input
   that the change uses leaves its tie net. A spare output that it uses joins
   the new net.
2. In an OpenROAD session on the level's final database, reconnect those pins
   (``odb::dbITerm`` disconnect and connect), destroy the wires of every net
   whose pins changed (``odb::dbWire_destroy``), and route them again with
   ``global_route -start_incremental``, ``-end_incremental`` and
   ``detailed_route``. A new wire that breaks an antenna rule takes a spare
   ``antennanp`` by hand, joined to the net like any other spare, because
   ``repair_antennas`` adds new diodes and would change the base layers. So
   does a spare gate that the change puts on an SRAM input's net or, at the
   top, on a partition's pin (see Antennas).
3. Extract in a session of its own, then write the views of each corner in a
   session of its own, as the flow does.
4. Sign off with the level's configuration and a ``[frozen]`` table against the
   release's final database: ``keep`` holds ``ports``, ``pins``, ``pin_order``,
   ``outline`` and ``base_layers``, and ``except`` lists the spares used, with
   a reason. ``base_layers`` then proves that no cell or fill moved.

A change in a partition changes all four copies. The top's GDS is then merged
again with the new partition, and the top is timed on the new views, as
release 1.2 was.

Approved cells
--------------

Every tool reads only the restricted library that ``scripts/restricted_lib.py``
builds from the kit, which holds 67 cells of the list. The yield team's list
removes 21 cells:

* cells with four series devices (``and4_1``, ``and4_2``, ``nand4_1``,
  ``nor4_1``, ``nor4_2``, ``or4_1``, ``or4_2``), which the script derives from
  the kit's netlists and checks against the list
* tristate drivers and the bus holder (``ebufn_2``, ``ebufn_4``, ``ebufn_8``,
  ``einvn_2``, ``einvn_4``, ``einvn_8``, ``sighold``)
* stand-alone latches (``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``,
  ``dllrq_1``), while the integrated clock gates ``lgcp_1`` and ``slgcp_1``
  stay
* two of the three delay cells (``dlygate4sd1_1``, ``dlygate4sd2_1``)

The list keeps one delay cell without naming it. The design keeps
``sg13g2_dlygate4sd3_1``, because it gives the most hold delay per area, and
hold repair is set to use only that cell. The partition's final netlist also
holds two buffers (``sg13g2_buf_1`` and ``sg13g2_buf_4``) under hold cells'
names, and the hold-buffer share counts them with the delay cells.
``sg13g2_buf_16`` and ``sg13g2_inv_16`` stay for clock nets only. The census
(``scripts/census.py``) counts every netlist of a level and its GDS against
the list. It fails on a removed cell, on a ``buf_16`` or ``inv_16`` whose
output is not a clock net, and on a GDS that holds more of either than its
netlists have on clock nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Leaf instances, fill included
     - Outside the list
     - ``buf_16`` on clock nets
     - ``inv_16``
     - ``dlygate4sd3_1``
     - Result
     - Run
   * - ``bpc_quad``, final netlists with and without power pins, and GDS
     - 47,139
     - 0
     - 91 of 91
     - 0
     - 744
     - PASS
     - C6
   * - ``bpc_top`` with its partitions, final netlists with and without
       power pins, and GDS
     - 359,842
     - 0
     - 732 of 732 (368 in the top's own netlist)
     - 0
     - 710 in the top's own netlist
     - PASS
     - T6

SRAM models
-----------

Each partition holds two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (row buffers),
one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (coefficient table) and one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (delay table), 16 SRAMs in the block.
Every view comes from the kit, as the restricted library's manifest lists it,
and is the same for all three macros:

.. list-table::
   :header-rows: 1

   * - View
     - Used for
     - Kit file
   * - Liberty
     - slow_1p08V_125C
     - ``*_slow_1p08V_125C.lib``
   * - Liberty
     - typ_1p20V_25C
     - ``*_typ_1p20V_25C.lib``
   * - Liberty
     - fast_1p32V_m40C
     - ``*_fast_1p32V_m55C.lib``, characterised at -55 C
   * - LEF
     - placement, routing, antenna areas of the SRAM pins
     - the kit's abstract
   * - GDS
     - streamed into the partition's GDS
     - the kit's layout
   * - Verilog
     - simulation
     - the kit's model

No SRAM view is typical-only, and each macro has a Liberty view of its own at
all three corners. Two kinds of figure rest on a stand-in model and are
estimates. Fast-corner figures that involve an SRAM pin rest on -55 C data
for a -40 C corner, and so does every fast Liberty view of both levels. The
top's sign-off figures for paths that enter or leave a partition rest on the
partition's Liberty view, an abstract model. Flat timing times those paths
on the partitions' netlists, but it still reads the SRAMs' own Liberty views.

Antennas
--------

The router's antenna check sees a hardened block only through its LEF, so it
misses the metal and gates inside the block. On the GDS, a gate behind a
block's input pin collects the block's own wire as well as the level's (an
SRAM's own wire takes up to 41% of the limit), and a gate driven by a
block's output is protected by the block's driver only on the metals that
join it to that driver. We therefore place a diode within 50 um of every
SRAM input in the partition, and of every partition input and every gate
that a partition output drives at the top. The flow adds them after global
route and again for each cell that an ECO round adds, and it stops when one
is missing (FLW-0326). The top keeps no rows beside a partition, so the
partition's inputs on its west and east edges (the scan inputs) have their
diodes inside the partition, in the rows beside the pin. The partition's
LEF gives such a pin the diode's diffusion area, and a parent that reads
it there can count the pin as protected.

Each level's GDS is then checked with the kit's antenna deck, changed so
that a driver or diode counts only from the metal that joins it to the gate
(``scripts/antenna_gds.sh``, ``make antenna-gds``). The kit's deck as
shipped counts a diode anywhere on the net and passes such gates.
In runs C16 and C18 no gate of the partition, its SRAMs included, is over
a limit. On the top of run T20 the rule finds two gates at 200.5 against
200 on one net of the top's own logic, whose driver joins the gate only
through a higher metal. The router's check counts that driver and passes
the net, and the flow does not yet put diodes beside such gates from the
rule's findings. Release 2.2's layouts were not checked against the rule.

The chip should treat ``bpc_top`` the same way. Its LEF gives every signal
pin its antenna gate and diffusion areas, but the chip's router will not see
the wire inside the block. A diode beside each input pin of ``bpc_top`` and
beside each gate that an output of ``bpc_top`` drives, placed before
detailed routing, keeps a later reroute from moving a fault to another net.

Not checked
-----------

The reasons below come from the notes that sign-off and the project's checks
printed in runs C6 and T6, and from the two modes that the SDCs define.

.. list-table::
   :header-rows: 1

   * - What
     - Reason
     - Runs
   * - DRC and LVS inside the kit's SRAMs
     - They are black boxes to both decks.
     - C6
   * - DRC and LVS inside ``bpc_quad`` at the top
     - The partition is a black box to the top's decks. Its own run checks
       it, and the top's sign-off reads that run's PASS.
     - T6, C6
   * - Metal density
     - Sign-off's DRC did not check density.
     - C6, T6
   * - Glitch power
     - Activity comes from a simulation without cell delays.
     - C6, T6
   * - Dynamic IR drop, and the chip's drop up to the feed points
     - The analysis is static, with ideal supplies at the feed points.
     - C6, T6
   * - Equivalence and the RTL comparison in scan mode
     - Both compare only with ``scan_en`` = ``scan_mode`` = 0, and leave every
       ``scan_out`` uncompared. The four-state simulation does not check
       ``scan_out`` either. The shift path is covered only by the shift
       simulation of the final netlists.
     - C6, T6
   * - Capture timing
     - Capture (``scan_en`` 0, ``scan_mode`` 1) has no SDC of its own. Only
       the func and shift modes are timed.
     - C6, T6
   * - Crossings in shift, and the reset bypass in shift
     - Sign-off searches shift only for its chains, and takes the reset
       bypass in scan mode as listed, without checking it. Gray coding, pulse
       widths and the data's stability are left to the bench.
     - T6
   * - The top timed flat by sign-off
     - Sign-off times each partition by its Liberty view. The project's flat
       timing covers the hierarchy instead (see Port budgets).
     - T6
   * - Some ``LEF58_ENCLOSURE`` rules in the router's own check
     - The router's checker skips them. The KLayout DRC deck (862 rules) ran
       at both levels and passed.
     - C6, T6
   * - RC corners
     - The kit's extraction rules are nominal only, so the slow and fast
       parasitics are the nominal ones with capacitance scaled by 1.12 and 0.88.
     - C6, T6

Hand-off files
--------------

``make handoff`` writes one folder per level, ``build/handoff/bpc_quad`` and
``build/handoff/bpc_top``. It copies each level's files, then checks the views
against the pins, counts the netlists and the GDS and writes the manifest for
both levels, running every step even after one fails. The partition's views
must come from its routed database, and the target stops otherwise.

.. list-table::
   :header-rows: 1

   * - File (``<level>`` is ``bpc_quad`` or ``bpc_top``)
     - Contents
   * - ``<level>.gds``
     - layout, with the partitions' layout inside the top's
   * - ``<level>.lef``
     - abstract with the outline, the signal pins with antenna gate and
       diffusion areas on every one, the TopMetal1 supply pins and the
       obstructions
   * - ``<level>_slow_1p08V_125C.lib``, ``<level>_typ_1p20V_25C.lib``,
       ``<level>_fast_1p32V_m40C.lib``
     - timing model per corner, each written in an OpenROAD session of its
       own, with the mean register clock arrival as a comment
   * - ``<level>.v``
     - netlist without power pins
   * - ``<level>_pg.v``
     - netlist with power pins
   * - ``<level>.slow_1p08V_125C.spef``, ``<level>.typ_1p20V_25C.spef``,
       ``<level>.fast_1p32V_m40C.spef``
     - parasitics per corner (typical is the nominal extraction)
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the two modes at 117.5 MHz, as committed
   * - ``<level>.func_125.sdc``, ``bpc_top.shift_125.sdc``
     - the same at 125 MHz, with the core period written in as 8.0 ns. The
       partition's shift SDC holds no core period, so it serves both grades
   * - ``<level>.pins``
     - every pin's edge, layer and centre
   * - ``bpc_top.pin_order.cfg``
     - the pin order, top only
   * - ``<level>.views.rpt``
     - the LEF, both netlists and the Liberty views held to the pins, and for
       the top to the pin order
   * - ``<level>.census.rpt``, ``<level>_pg.census.rpt``
     - census of the netlist with the GDS, and of the netlist with power pins
   * - ``MANIFEST.txt``
     - the sha256 and size of every file, the commit, and every path in which
       the checkout differed from it

.. list-table::
   :header-rows: 1

   * - Level
     - Files besides the manifest
     - Views check
     - Census, plain and power netlists
     - Run
   * - ``bpc_quad``
     - 16
     - 8 of 8 passed
     - PASS, PASS
     - C6
   * - ``bpc_top``
     - 17
     - 9 of 9 passed
     - PASS, PASS
     - T6

Both manifests give commit 5bd7072 and one path that differs from it,
``runs/signoff.csv``, which sign-off's ``--record`` option rewrote during the
run. No source file differed.

Each Liberty view has a session of its own because, with several corners
loaded, the fast view gets the slow corner's clock-to-output, which would hide
hold misses in the chip. The views come from the functional SDC without its
driving cells, so the chip's timing adds its own drivers. In the partition's
views the comment is the mean over its 2,371 ``clk`` registers. In the top's
views it is taken over all 2,694 registers of both clocks (3.395 ns slow in
run T6), so the port budgets must be counted from the sign-off means in the
Clocks table, not from that comment. Note that both SDCs source ``sdc.tcl``
of the sign-off installation for ``at_mean_arrival``. That file is not in the
set, so a chip flow without it must set the reference pin of each port delay
itself.

Release 1.2 and the beam_off ECO
--------------------------------

Release 1.2 adds the register ``BEAM_OFF`` to each partition (interface
document, section Table writes) as a functional ECO on release 1.1's
layouts. For the chip the block keeps its outline, pins, pin order, supply
straps, clock and reset. The top's own layout does not change, and its GDS
holds the new partition. The changes that the chip sees are the new table
address 0x201, the four flops at the head of each partition's scan chain 0
(section Scan), the views, and the partition's port budgets of ``phase_in``,
``stripe_seg`` and ``rst_n``, which the ECO corrects to the top's measured
side (specification, section Timing).

``make handoff`` of commit 691a5c4 writes the ECO'd levels' set beside
1.1's, in ``build/handoff/beam_off/bpc_quad`` and
``build/handoff/beam_off/bpc_top``, with the same files, checks and
manifests as above. Its SDCs are the patched copies of
``build/beam_off/root/constraints``. On main, ``make handoff`` writes
revision B's set, in which ``BEAM_OFF`` is part of the base layers.

The layouts hold no spare cells. A later change after masks would need new
base layers, as this ECO does, which adds 39 cells to each partition
(run E6), besides its antenna diodes.

Status
------

Release 2.2 widens the top's ``pos_clk`` time count to 34 bits (interface,
Position samples), with the partition unchanged. The chip sees the longer
top scan chains (section Scan), and a POS_STEP write counts in a sample's
advance only when it is performed at least two edges before the sample's
edge s. It is signed off from commit c5e37b2 (runs C15 and T16, one
``make signoff`` from a clean checkout): all four configurations give
SIGNOFF PASS and every project check passes, with 0.463 ns of room on
``phase_in``. Its hand-off set is ``build/handoff``, with the SDCs of both
grades as in release 2.0, and its manifests are
``runs/c15_handoff_manifest.txt`` and ``runs/t16_handoff_manifest.txt``.
Release 2.2's views replace release 2.0's. Outline, pins, pin order and the
partition's views are release 2.0's, so the chip's floorplan does not
change. Main's flow after release 2.2 lays the top out again with the
advance register clocked late (run T17). That layout is not signed off and
its views are not released. Release 2.1 (runs C14 and T13) was not signed
off.

Release 2.0 (revision B), which has the faults of the position reference
that releases 2.1 and 2.2 mend, is signed off from commit f63b450 (runs C13 and
T12, one ``make signoff`` from a clean checkout): ``bpc_quad``,
``bpc_quad_125``, ``bpc_top`` and ``bpc_top_125`` give SIGNOFF PASS, and
every project check passes. Flat timing across both levels reads +0.661 ns
of setup at 8.51 ns and +0.151 ns at 8.0 ns, and +0.070 ns of hold at the
fast corner, with every partition budget at least 0.339 ns above the top's
side. The figures are in the release notes and
``runs/c13_t12_release.rst``. Its hand-off set is ``build/handoff``, with
the SDCs of both grades (``<level>.func.sdc`` and ``<level>.func_125.sdc``,
and the shift mode's ``bpc_top.shift.sdc`` and ``bpc_top.shift_125.sdc``),
and its manifests are ``runs/c13_handoff_manifest.txt`` and
``runs/t12_handoff_manifest.txt``. Release 2.0's views replace release
1.2's. Outline, pins and pin order are release 1.2's, so the chip's
floorplan does not change.
