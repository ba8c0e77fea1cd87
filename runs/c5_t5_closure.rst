Runs C5 and T5: closure of the first pass's misses by class
============================================================

Runs C4 and T4 ended with the partition OPEN on setup and slew, flat timing
failing on setup, recovery and hold, and a project-written antenna reading
that should not exist. C5 rebuilds the partition and T5 the top on the
changes below, from commits 22a68fe to the commit that adds this record.

Coefficient table address (C4: -0.333 ns)
-----------------------------------------

C4's worst path ran from ``phase_in[0]`` through the slot multiplexer, the
33-bit phase plus offset sum and the clamp to the coefficient table's
``A_ADDR[4]``, with the table clocked 0.74 ns ahead of its neighbours. Its
read path to the coefficient registers had 2.14 ns to spare::

   sram_clock_eco_2 ... u_fetch.u_coefficient_table/u_macro/A_ADDR[4]   -0.3331   slack (VIOLATED)
   u_fetch.u_coefficient_table/u_macro -> g_beam[1].beam_coefficient[44]  2.138   slack (MET)

The table is now clocked 0.5 ns after its flops (``sram_clock_advances`` in
``flow/bpc_quad/clock.tcl``). The three earlier ECO rounds were one approach
run three times, and are not counted as attempts at this.

Pending-write clock gate (C4: -0.220 ns)
----------------------------------------

The delay table's pending-write gate had its clock pin 1.3 ns ahead of its
registers and its enable decoded from ``cfg_addr``. The pending-write
registers now take that decode as a load enable (RTL, no cycle changes).
The SDC and the sign-off configuration had disagreed on whether the
configuration bus is registered at the pins. Both now say what the RTL does:
the pixels are registered at the pins, and the configuration runs to the
pending-write registers.

Placement across the coefficient table's row
--------------------------------------------

The first C5 placements failed at global route with overflow in the gap
beside the coefficient table (6, then 28 gcells), and CI's early congestion
check failed with 30 gcells in the gap. Counting the nets with pins on both
sides of the table's row found 225 to 235 of them against 193 in C4, and
tracing them back to their drivers found the cause::

   107 logic                         (the held delay's clamp and load enables)
    40 u_fetch.whole_delay           (held registers' outputs back north)
    32 PIN:cfg_data                  (port buffers pulled north of the table)

Two fixes followed. The partition's port buffers now stay beside their pins
(``flow/lib/place.tcl``), in the north fence where their pin lies in it; a
first try without that joined the north pins' buffers to no fence, and
legalization pushed them south of the table (501 nets across). The held
delay registers now take one gated clock per beam (RTL), so the clamp feeds
all four beams' registers as one bus. A try that took the held registers out
of the north fence's cone instead read 235 nets across and setup -0.782 ns
at placement, and was dropped. With both fixes, 139 nets cross, the early
global route has no overflow anywhere, and placement reads +0.400 ns.

Hold cell at an input pin
-------------------------

Global route then stopped at -0.549 ns: its hold repair had put a 1.1 ns
delay cell right at ``phase_in[47]`` for a short path to the late
coefficient table, and every path from that pin through the sum paid for
it::

     1    0.096    0.517    1.117    5.288 v hold7367/X (sg13g2_dlygate4sd3_1)
   ...                                -0.549   slack (VIOLATED)

Global route now removes such a cell, keeps the pin's nets from repair and
repairs hold again (``flow/lib/global_route.tcl``). It then read +0.241 ns
of setup and +0.172 / +0.100 ns of hold at the slow and fast corners.

ECO rounds routed in place
--------------------------

Incremental routing had failed at DRT-1010 since C2. The cause was the ECO
session's own extraction, which rewrites every routed wire and drops the
router's patches (38,676 patches on 17,450 nets before, none after), so that
the router read a jog and its pin extension as a diagonal::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(110.235, 1047.19) end=(110.4, 1046.64), layer Metal2 on net net612

The SRAMs' origins were already on the tracks. Extraction now runs in a
session of its own (``flow/lib/extract.tcl``), and each ECO round routes only
the nets its edits touch. A trial on C4's routed partition routed 469 nets
in the first round and 392 in the second with no DRC or antenna violation,
and a trial on T4's routed top 355 nets, with setup +0.290 ns after routing
against +0.256 ns for T4's whole reroute.

Results
-------

Both levels' full sign-off runs pass (``signoff run ... --record``, excerpts
in ``runs/c5_signoff_bpc_quad.txt`` and ``runs/t5_signoff_bpc_top.txt``).
Slack in ns, TNS 0 throughout:

==============================  =====================  =====================
Figure                          bpc_quad (C5)          bpc_top (T5)
==============================  =====================  =====================
verdict                         SIGNOFF PASS, 29       SIGNOFF PASS, 31
func setup slow / typ / fast    +0.138 / +1.890 /      +0.416 / +2.739 /
                                +2.777                 +3.526
func hold slow / typ / fast     +0.290 / +0.174 /      +0.255 / +0.136 /
                                +0.102                 +0.081
func recovery / removal, slow   +0.578 / +1.615        +0.720 / +1.018
shift setup / hold, slow        +27.29 / +0.290        +7.707 / +0.255
slew, capacitance               none over              none over
DRC, LVS, antenna               pass, clean, 0         pass, clean, 0
IR drop VDD / VSS               0.201% / 0.195%        0.086% / 0.093%
power (workload, slow)          34.56 mW               155.4 mW
die area, goal                  1,022,470 of           6,559,900 of
                                1,030,000 um2          6,600,000 um2
==============================  =====================  =====================

Before and after, at sign-off:

=====================================  ===================  ===================
Figure                                 C4 / T4              C5 / T5
=====================================  ===================  ===================
partition setup, slow                  -0.333 ns            +0.138 ns
partition slews over the limit         25 + 3 SRAM pins     0
top verdict                            OPEN (levels)        PASS
top antenna note on partition inputs   not checked          checked, 0
flat setup, slow                       -0.355 ns            -0.101 ns
flat recovery into the partitions      -0.154 ns            +0.158 ns
flat hold, fast                        -0.011 ns            +0.053 ns
=====================================  ===================  ===================

The project's checks on the final databases (the steps of ``make signoff``,
run one by one on these builds): scan shift through all 5 chains of the
partition and all 26 of the top, the four-state simulation (1,201 checks),
the census of both levels' netlists with and without supplies and of both
GDS, hold-buffer share (3.32% and 2.92%), the top's outline, channels and
564 and 576 feed points, and the partition's floorplan check all pass. Flat
timing (``scripts/flat_timing.sh``) fails at the slow corner::

   slow_1p08V_125C  setup  WNS    -0.101 ns  TNS      -0.403 ns
   slow_1p08V_125C  hold   WNS     0.147 ns  TNS       0.000 ns
   fast_1p32V_m40C  setup  WNS     3.485 ns  TNS       0.000 ns
   fast_1p32V_m40C  hold   WNS     0.053 ns  TNS       0.000 ns

The failing path is the same in each partition, from
``u_timebase.lookup_time[1]`` to ``g_beam[1].u_window.tap_pixel[13]``, with an
``sg13g2_xnor2_1`` driving 122 fF at a 1.587 ns slew. The partition's second
ECO round read it at +0.113 ns before routing its six nets and -0.101 ns
after, and the partition's own sign-off reads it at +0.138 ns, where its
clock comes from the port model at ``clk`` rather than the top's tree.

What failed or was not checked
------------------------------

* Flat timing's setup miss above stays in ``signoff/pending``. A third ECO
  round on the partition, which would size that path's gates on the second
  round's extraction, was not run, because the top would then be rebuilt on
  the new views and signed off again.
* ``make signoff`` was not run from a clean checkout. Both levels were built
  by ``make top-final`` in this build folder, with the stages up to the
  partition's placement repeated by hand while the placement problems above
  were found, and the project's checks were run one by one with the
  commands that ``make signoff`` runs. ``make handoff`` was not run.
* The design review of the changes found one serious fault (row 17 of the
  review table, the reset budget), whose fix rests on the partition's repair:
  sign-off reads the reset's recovery at +0.578 ns in the partition and
  flat timing at +0.158 ns across both levels.
