Jessamine-BPC specification
===========================

Jessamine-BPC is the beam-position corrector of a 16-beam modulator ASIC for a
mask writer. It shifts each beam's pixel timing by a fraction of a pixel so that
the written edge lands where the stage actually is. Pixels for all sixteen beams
arrive from the data hub as one 128-bit word per core cycle and leave the same
way. Stage position arrives from the interferometer receiver on its own 40 MHz
clock. The top turns each position sample into a shared phase increment,
sixteen accumulators integrate it into one delay per beam, and four identical
partitions apply that delay to their four beams: a row buffer takes the whole
pixels and a polyphase interpolator the fraction.

The process is IHP SG13G2 with the yield-approved subset of its standard cells
and the kit's own SRAMs. The core clock is 117.5 MHz (8.51 ns) at the slow
corner (1.08 V, 125 C) with 5% OCV. Everything seen at the ports, the packet
format, the registers and the exact cycle timing are in the Jessamine-BPC
interface document. This document is the plan behind it: levels, clocks,
pipelines, memories, floorplan and budgets.

Levels and units
----------------

We harden one partition, ``bpc_quad``, and place it four times in the top,
``bpc_top``. These are the two levels of the flow and of sign-off.

========  ====================  ==========================================================
Level     Unit                  Job
========  ====================  ==========================================================
bpc_top   packet front end      registers hub words at the pins, separates pixel words
                                from configuration packets, broadcasts the partitions'
                                table writes and sends the top's own settings north
bpc_top   position capture      frames four 16-bit words into one sample on ``pos_clk``
                                and hands it to the core through a toggle
bpc_top   predictor             scan-axis error against the reference position, its
                                change since the last sample, the loop that steers the
                                reference accumulator, the shared increment, the stripe
                                segment
bpc_top   accumulators          sixteen beam accumulators and one skew-free reference
                                accumulator, 32 bits each
bpc_quad  row buffer            two 512x32 two-port SRAMs, one per beam pair, for the
                                whole part of the delay
bpc_quad  fetch                 five-cycle rounds on the coefficient table and the delay
                                table, phase plus offset, clamp
bpc_quad  window                the last words read for each beam and the tap selection
bpc_quad  interpolators         one TAPS-tap, 64-phase polyphase filter per beam
========  ====================  ==========================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper module. The top
instantiates the partition as ``u_quad0`` to ``u_quad3`` from west to east.
Partition q serves beams 4q to 4q+3.

TAPS sets the size. It was 4 by plan and may be 3 to 6 with one pixel per
beam per cycle at every value. A coefficient word holds all taps of one phase,
so the coefficient is 16 bits wide at 3 or 4 taps, 12 at 5 and 10 at 6. The
first synthesis fixed TAPS at 3 (see Size).

Clocks, resets and modes
------------------------

========  ==========  ==============  ===========  ============================
Clock     Port        Functional      Scan shift   Setup / hold uncertainty
========  ==========  ==============  ===========  ============================
clk       clk         8.51 ns         40 ns        0.26 / 0.05 ns
                      (8.0 ns at
                      125 MHz)
pos_clk   pos_clk     25 ns           40 ns        0.75 / 0.05 ns
========  ==========  ==============  ===========  ============================

The modes are ``func`` and ``shift``, with one SDC per mode and level. The
clocks keep their names in both. ``scan_en`` and ``scan_mode`` are 0 in
``func`` and 1 in ``shift`` by case analysis.

The block has two speed grades, 117.5 MHz and 125 MHz, and one layout per
level serves both. Only the core clock's functional period differs between
them. The SDCs take it from ``CORE_PERIOD`` (8.51 ns when it is not set), and
the crossing bounds of the top follow it. The flow builds each level for
8.0 ns, and sign-off judges the same GDS twice, as ``bpc_quad`` and
``bpc_top`` at 8.51 ns and as ``bpc_quad_125`` and ``bpc_top_125`` at 8.0 ns.
Every cycle of the interface is the same at both grades. At 125 MHz a
position sample arrives every 12.5 core cycles instead of 11.75.

Only the position capture runs on ``pos_clk``. The edge that captures a
sample's fourth word from the pins also loads the holding register with X and
the sample's time stamp, and flips a toggle. The core takes the toggle
through a two-flop synchronizer and a third flop, loads the stamp when the
second and third flops differ, and loads the sample register from the
holding register when the edge detect sees the change one edge later, so all
45 data bits are qualified by one synchronized control. The third flop is
there because the position reset's gate (below) needs two core flops after
its own synchronizer, and the gate must reach the edge detect no later than
the toggle's clear does. Flat timing measures that race at both corners and
both grades, through the clear arcs of the two legs.

Each domain has its own reset synchronizer, asynchronous in assertion and
synchronized in release. ``pos_rst_n`` also reaches the core through a reset
synchronizer and two more core flops, and while that signal is asserted, and
for the first four core edges after the core's own reset, the edge detect
follows the toggle without raising a sample. The time counter in the
``pos_clk`` domain is cleared by the core reset alone, through a synchronizer
of its own, because it must run on through a position reset. So a reset of one
domain alone creates no false sample and leaves the other domain's state
alone, apart from that counter, which only the predictor reads. In
``scan_mode`` each synchronized reset follows its pin, so test can control it.

Clock gating uses the kit's integrated clock gate with a test enable
(``sg13g2_slgcp_1``) through a wrapper in the RTL, with ``scan_en`` on the test
enable. A gate's clock pin sits ahead of its registers by the depth of the
branch below it (about 1.3 ns in the partition), so a gate is used only where
its enable comes from a register nearby. The tables' pending-write registers
take the decode of the configuration pins as a load enable instead. Scan uses the kit's scan flip-flops. Stand-alone latches are not on the
approved list, so there are no lockup latches, and no chain crosses from one
clock to the other. A chain holds at most about 600 flops: five per partition,
five for the top's ``clk`` registers and one for its ``pos_clk`` registers.

Pixel pipeline and latency
--------------------------

The pixel latency at zero programmed delay must be at most 20 cycles and the
same for every beam. Our count, in edges after the one that captures a hub word
at the top's input register, for the pixel that waits longest (the first of a
four-pixel word, whose newest tap is the word's last pixel):

==============================================================  =========
Step                                                            Edge
==============================================================  =========
top input register, partition input register                    0, 1
four pixels of beam A packed and written (beam B one later)     5 (6)
read in the beam's slot (B at odd edges, A one earlier and      7
held one cycle to equalize the pair)
read data register                                              8
word joins the beam's window                                    9
tap register (window)                                           10
Booth carry-save tree of the beam's products                    11
final add, round and clamp                                      12
two stages that carry the pixel south past the row buffers      13, 14
partition output register, top output register                  15, 16
look-ahead taps of the window, ceil(TAPS/2) - 1                 +1 at TAPS 3 and 4, +2 at 5 and 6
==============================================================  =========

That is 17 cycles at TAPS 3 and 4 and 18 at TAPS 5 and 6, for every beam, since both beams
of a pair are equalized to the slower one's read slot.

Each word of a row buffer holds four consecutive pixels of one beam, and the two
beams of a pair use alternate addresses. The write port takes beam A's word at
edge 4m+5 and beam B's at 4m+6. The read port reads beam A at even edges and
beam B at odd edges, so a beam gets four pixels every two cycles against the one
per cycle it uses. Beam A writes at odd edges and reads at even ones, and beam B
the other way round, so a read and a write never use one address at one edge,
whatever the delay. The macro has no conflict handling, and the SRAM wrapper
asserts this in simulation.

Every read fetches the word that holds the newest pixel the beam will need two
slots ahead of its current delay, but never a word that is not yet written. The
window keeps the last WINDOW_WORDS = floor((TAPS+8)/2) words of each beam
(five at TAPS 3), so it holds spare pixels on both sides of the taps. A whole-delay
step of up to two pixels between fetch slots, from a skew rate or a new offset,
is then served without a gap: a fall of up to two or a rise of one pixel at
every fetch slot, or a single step from -2 to +3 at TAPS 3. Taps beyond the
window read the background level for a few outputs. The exact rule is in the
interface document.

A row buffer keeps 1,024 slots of each beam, and the largest whole delay
follows from the read rule. A read at effective time r (always odd) fetches
word m = floor((r - 4 - W) / 4). Beam A writes that address again at edge
4(m + 256) + 5 = 4m + 1029 and beam B one edge later, and the read must come
first, so r may be at most 4m + 1029. For an odd W, r - 4 - W is even and 4m
is at least r - 6 - W, which allows W up to 1023. For an even W, 4m is at least
r - 7 - W, which allows 1022, the largest even value below 1024. So every W up
to 1023 is safe and 1024 is not. The sum of two signed 32-bit numbers never
exceeds 2^32 - 2, so clamping it at 0 is all that is needed, and the largest
delay is 1023 + 63/64 pixels, against about 1,024 less TAPS less 3 in the
first plan, which counted a read that could meet the write.

No output depends on SRAM contents that were never written. Slots that a stripe
has not yet filled read as the background level, and table entries that were
not written since the last core reset read as zero, because gate simulation
fills memories at random.

Position pipeline and latency
-----------------------------

A position sample must reach every interpolator's coefficients within 17 core
cycles. We count from the first core edge after the ``pos_clk`` edge that
captures the sample's fourth word, and take every wait at its worst case.

====================================================================  ==========
Step                                                                  Core edge
====================================================================  ==========
synchronizer with a missed setup, third flop, edge detect,            5
sample register
error and its change against the last sample, reference               6
accumulator forecast (RS)
two product stages                                                    7, 8
shared increment register (INC)                                       9
rate per beam (INC plus skew)                                         10
accumulator                                                           11
fetch slot after 0 to 4 cycles, where phase plus offset is            12 to 16
formed and the coefficient table takes the address
coefficient register beside the interpolator                          13 to 17
====================================================================  ==========

The budget is met with no cycle to spare. The offset lookup does not depend on
the sample, so it stays off this path. The accumulator update is a one-cycle
32-bit add with a load select, and INC reaches all sixteen rate adders from one
register.

The error is measured against a reference that follows the stage's nominal
motion in time. The receiver takes a sample every four ``pos_clk`` cycles,
and the capture counts ``pos_clk`` cycles on a counter that only the core
reset clears. Each sample carries its time stamp, so the predictor advances
the reference by a quarter of POS_STEP for every cycle since the last sample
it took, however many samples were lost in between. A reference that counted
the samples taken would fall one POS_STEP behind the stage for good with
each lost sample. With the customer's example (POS_STEP 442, GP 4080,
LOOP_K 5578) one cut-short frame shifts every beam by about 5 pixels, and a
2 us position reset by 70 to 175 pixels. Counting whole periods instead of
cycles would leave up to three quarters of a step for good when frames
restart off the receiver's four-cycle grid after an early ``pos_in_first``,
so POS_REF keeps two fraction bits. Counting ``pos_clk`` keeps the rule the
same at both grades (11.75 and 12.5 core cycles per sample), whereas a
reference advanced in core cycles would need the grade's ratio and would see
each sample with a core cycle of jitter. The count is 34 bits wide, the width of the
reference in quarter counts, so a gap of any length while ``pos_clk`` runs
(a long position reset, or a receiver that sends nothing) gives the exact
advance. A narrower count would alias. A 12-bit one leaves the reference
POS_STEP * 1,024 counts short for every 4,096 cycles of a longer gap, and the
loop then holds every beam's delay hundreds of pixels off for good. The advance is
registered at the sample's edge s from the stamp that the core took one edge
earlier, so the error is still formed at s+1 and the 17-cycle budget above is
unchanged. A 34-bit difference ahead of a 34-bit product does not fit in that
cycle (1.19 ns longer than the form below after synthesis, run P2), so the predictor forms
POS_STEP * C and adds a base, POS_STEP * -(C_LAST + 4), as one more row of the
product's adder tree. The base is registered at every edge, and both terms
take POS_STEP one edge late so that they always use the same value. A
POS_STEP write therefore reaches the advance of samples whose edge s is at
least two edges later. C_LAST changes only at s+1, and the base of the next
sample s' reads it at s'-1. Samples come at least ten edges apart at 117.5
MHz (a sample's four ``pos_clk`` cycles are 11.75 core periods, and the
synchronizer can take one more), so the base has seven edges to spare. The counter stands still until its reset
synchronizer releases after a core reset, so a stamp taken then carries a
valid bit of 0 and the predictor anchors again at the next sample.

The predictor closes a loop around the skew-free reference accumulator.
Integrating the position error itself would ramp the delay without bound, and
turning each change of the error into an increment for one sample interval
(11.75 core cycles) would leave up to 0.064 pixel behind at every sample and
lose a whole step with a dropped sample. Instead each sample sets

    INC = GP * ERR + GV * DIF - LOOP_K * RS / 2^16

where RS is the reference accumulator's value just before the new INC reaches
it. REF_ACC thus settles where LOOP_K * REF_ACC / 2^16 equals the predicted
term, and any error left by one sample is removed by the next. GV * DIF is the
extrapolation from the sample to exposure time. The beam accumulators follow
the reference accumulator plus their own skew, because they add the same INC.

Memories
--------

==========================  =================================  =================================
Instance (per partition)    Macro                              Use
==========================  =================================  =================================
row buffer, beams 0 and 1   RM_IHPSG13_2P_512x32_c2_bm_bist    port A writes packed pixels, port
                                                               B reads for the two beams in turn
row buffer, beams 2 and 3   RM_IHPSG13_2P_512x32_c2_bm_bist    the same
coefficient table           RM_IHPSG13_1P_64x64_c2_bm_bist     64 phases, all taps in one word
delay table                 RM_IHPSG13_1P_256x32_c2_bm_bist    64 stripe segments by four beams
==========================  =================================  =================================

That is 16 SRAMs in the block. Read data comes 6.6 to 6.7 ns after the clock
for the two-port macro and about 5.2 ns for the others at the slow corner, so
every read port is captured in a flop beside the macro's pins, with no logic in
between. The SRAM inputs need up to 0.95 ns of hold at the slow corner and 0.4
ns at the fast one, against about 0.4 ns of clock-to-output from a flop, so the
row buffers and the delay table are clocked about 0.5 ns ahead of the
registers around them. That helps both the read path and input hold, and hold
is repaired at both corners.

The coefficient table is clocked about 0.5 ns after its registers instead.
Its address comes from ``phase_in`` through the phase plus offset sum, the
clamp and the slot multiplexer in the fetch cycle, which is the longest path
of the partition. Its read data, 5.4 ns after the clock at the slow corner,
reached the coefficient registers with 2.1 ns to spare while the table sat
0.74 ns ahead of its 285 neighbouring flops (run C4). Moving it to 0.5 ns
after them gives the address path about 1.24 ns and leaves the read path
about 0.8 ns. The table's data inputs then need about 1.5 ns of hold at the
slow corner, which hold repair gives the short paths from the pending-write
registers as two delay cells a bit. The address needs none, because its
shortest path runs through the phase plus offset sum. The
``*_DLY`` pins are tied to 1 and the BIST inputs are tied off.

Both single-port tables work in rounds of five cycles, four fetch slots and one
write slot, so a write never delays a fetch and a fetch never locks out a
write. The delay table's round runs two cycles ahead of the coefficient table's,
so each beam's offset is ready at its fetch slot. A configuration write waits in
its table's pending register for the write slot.

Approved cells
--------------

A script builds the restricted library from the kit at build time, and every
tool reads only that library. The yield team's list removes:

* the cells with four series devices (``and4_1``, ``and4_2``, ``nand4_1``,
  ``nor4_1``, ``nor4_2``, ``or4_1``, ``or4_2``), which the script derives from
  the kit's netlists and checks against this list
* tristate drivers and bus holders (``ebufn_*``, ``einvn_*``, ``sighold``)
* stand-alone latches (``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``,
  ``dllrq_1``), while the integrated clock gates ``lgcp_1`` and ``slgcp_1``
  stay
* two of the three delay cells (``dlygate4sd1_1``, ``dlygate4sd2_1``)
* ``buf_16`` and ``inv_16`` on any net but a clock net

The list does not say which delay cell stays. We keep ``dlygate4sd3_1``,
because it gives the most hold delay per area. ``buf_16`` and ``inv_16`` are
not usable for synthesis or data-path repair, only for the clock tree, and the
census fails on any of them whose output is not a clock net. A census script
counts every netlist of each level and the GDS against the list.

Timing
------

============  ==================================
Interface     Budget outside the block
============  ==================================
hub_in_*      input delay 3.4 ns
hub_out_*     output delay 3.8 ns
pos_in_*      input delay 12.5 ns
============  ==================================

Setup is timed at the slow corner with 5% OCV, and hold at the slow and the
fast corner. All ports assume a ``sg13g2_buf_2`` driver and a 20 fF load. Every
port of ``bpc_top`` is registered right at its pin, and those registers must
lie near the mean clock arrival, so the top's tree is balanced along both
strips. Port budgets count from the mean clock arrival. Hold buffers stay under
10% of cell area at each level.

The partition's port budgets follow from the top's floorplan and are the
project's own, the same at both speed grades. They count from the mean clock
arrival at the partition's registers. The top's side of each is the latest
arrival at the partition's pins at the slow corner and the earliest at each
corner, over the four partitions, as flat timing measures them. From
revision B on, each maximum budget stands at least 0.15 ns above the top's
latest side, because the partition's sign-off counts a budget from its
reference register's late arrival, about 0.12 ns after the mean that flat
timing counts from (run F1). A minimum budget is never raised above the
earlier of the two corners' earliest sides, so that hold repair in the
partition still sees the top's strip registers, which lead by 0.3 to 0.4 ns
at the slow corner. Flat timing fails when either rule is broken.

==============  ==========  ==========  ==========  ==========  ===============  ==========  ==========
Ports           latest,     latest,     max budget  max budget  earliest, slow   min budget  min budget
                slow (F1)   slow (E6)   (1.2)       (2.0)       / fast (E6)      (1.2)       (2.0)
==============  ==========  ==========  ==========  ==========  ===============  ==========  ==========
phase_in        1.537 ns    1.610 ns    1.55 ns     1.55 ns     0.290 / 0.098    -0.1 ns     -0.1 ns
stripe_seg      3.221 ns    3.261 ns    3.25 ns     3.25 ns     0.644 / 0.263    0.0 ns      0.0 ns
rst_n           2.848 ns    2.849 ns    2.85 ns     2.5 ns      1.493 / 0.511    0.2 ns      0.0 ns
pix_in_*        1.457 ns    1.458 ns    4.0 ns      4.0 ns      0.045 / 0.039    -0.2 ns     -0.2 ns
cfg_*           2.194 ns    2.194 ns    3.0 ns      3.0 ns      0.122 / 0.061    -0.2 ns     -0.2 ns
pix_out_*       3.361 ns    3.361 ns    4.0 ns      4.0 ns      0.425 / 0.096    0.0 ns      0.0 ns
==============  ==========  ==========  ==========  ==========  ===============  ==========  ==========

Revision B keeps 1.2's maxima on ``phase_in`` and ``stripe_seg`` and gives
``rst_n`` back 1.1's 2.5 ns, and takes the room from the top. The top's
flow clocks the core reset's synchronizer and the stripe segment's registers
0.35 ns ahead of the mean of its own flops, and holds every partition input
to its budget less 0.15 ns while it repairs (``hold_partition_inputs`` in
``flow/lib/partition.tcl``). The early clock lowers the reset's minimum side
too, so its minimum budget comes down to 0.0 ns. The other way round, the
position reference's advance register is clocked 0.25 ns after that mean,
by buffers ahead of its clock gate, because its input is a 34 x 34-bit
product spread over the position region, while the paths from it keep
about 0.5 ns (run T17). The top's side on revision
B's layouts is given in its run record.

``phase_in`` comes from the accumulator groups just north of the partition and
goes straight to the coefficient table's address, so its budget is the
tightest. The configuration inputs had 4.0 ns until the 125 MHz grade. At
8.0 ns the tables' pending-write registers then missed by up to 0.273 ns
(``cfg_data[8]`` to ``u_fetch.coefficient_pending_data[8]``, run G1), so the
budget came down to 3.0 ns, which leaves 0.55 ns over the top's side. ``rst_n`` had 1.0 ns, which no wire from the north strip's
synchronizer meets (flat timing of T4 read recovery -0.154 ns into
``u_quad1``), and the partition had put a delay cell on its pin to meet a
removal budget of zero, whose delay grew from 0.76 ns to 0.99 ns with the
top's slower edge. The minimum budgets are negative where the top's strip
registers are clocked ahead of the partition's mean. Flat timing across both
levels is a project script, and it checks both sides of every boundary. In
the release build (runs C6 and T6) it passes at both corners, with recovery
into the partitions at +0.207 ns and hold at +0.042 ns at the fast corner.

Crossings and asynchronous inputs keep a bound (a maximum delay without clock
latency, and no hold check). The toggle and the position reset cross from
``pos_clk`` to ``clk`` through synchronizers. The 32-bit holding register is
qualified by the toggle.

Size
----

The plan estimated 18,000 cells per partition and 13,000 for the top's own
logic, and left TAPS at 3 to 6 to bring the partition nearest 18,000. The first
synthesis of the partition, at TAPS 4 and with the flow's delay-oriented
mapping, gave 34,950 cells without buffers and ties (run R1). After the
interpolators moved to one Booth carry-save tree per beam and the window to a
two-candidate lookup, the same recipe gave (run R2):

======  ==========================  ===========================
TAPS    cells, no buffers or ties   area, no buffers or ties
======  ==========================  ===========================
3       20,297                      275,859 um2
4       26,363                      347,926 um2
5       25,741                      340,975 um2
6       27,657                      373,684 um2
======  ==========================  ===========================

TAPS is therefore 3, which keeps the pixel latency at 17 cycles. The top's own
logic came to about 24,000 cells at its first synthesis, mostly the 33
saturating 32-bit adders of the accumulators, against the estimate of 13,000.
Both levels stay within the planned size that sign-off allows. Placed, the
partition holds 23,794 cells and the top's own logic 27,082, 122,258 in all
against the plan's 85,000 (runs R4, R5).

The die follows from the partition. Four partitions 869.76 um wide stand
898.56 um apart, which leaves channels and side margins of 28.80 um and keeps
every TopMetal1 strap of the partitions (74.88 um pitch) on the top's grid.
That makes the die 3,623.04 um wide, and 1,810.62 um high for 2:1, with a
south strip of 215.46 um and a north strip of 404.46 um around the partitions
(run R5). The 259 hub pins on the south edge are then about 13.7 um apart, and
the middle channel has about 116 vertical tracks on Metal2 and Metal4 for the
roughly 65 nets it carries: the 51-wire settings bus, clock, reset and the
scan pins of the partition beside it.

At the floorplan the partition holds 316,468 um2 of standard cells, after the
synthesis buffers are removed and every flop has become its scan twin. At 52%
of the core less the four SRAMs' 401,278 um2 that needs a core of 998,181 um2.
The core is 860.16 um wide, because the 784.48 um coefficient table needs a
gap of about 75 um beside it, so the core is 1,160.40 um high and the
partition 869.76 x 1,175.58 um (run R3). The side channel beside the row
buffers is 174.67 um wide and the gap beside the coefficient table 75.68 um.

Floorplan
---------

The top is a rectangle of about 2:1. The hub interface is on the south edge and
the position bus on the north edge. The four partitions stand in a row,
``u_quad0`` at the west and ``u_quad3`` at the east, each directly above its own
beams' hub pins, with plain channels of at most 30 um between them. A strip
along the south edge holds the hub port registers and the packet front end. A
strip along the north edge holds position capture and the predictor at the
centre, and the accumulators in four groups, each above its partition. The
front end broadcasts the partitions' configuration bus along the south strip
into each partition's south edge. Only the top's own settings go north, as one
narrow bus of about 50 wires through the middle channel, which also carries
``clk`` and ``rst_n`` south.

The shared increment runs from the predictor at the centre of the north strip
to the rate adders of all four groups, up to about 1.7 mm away. Each of its 32
bits drives one buffer at the centre of each group's loads, so that the bit
runs as a trunk to four buffers rather than as a fan-out tree built by load
count. On the top's longest increment path this took the part from the
register to the adders from 2.56 ns to 1.46 ns at the slow corner (runs T7b
and T8a).

The hub pins run in beam order from the west end, each beam's input byte beside
its output byte, with the three control pins between beams 7 and 8. The
position pins, ``clk`` and ``rst_n`` are at the centre of the north edge, and
the scan pins on the short edges. The pin order is written in a file of its
own.

Inside a partition the data flow runs from south to north:

1. a band for the pixel registers, the configuration inputs and the first row
   buffer's port logic
2. row buffer 0, its pins facing south
3. row buffer 1, back to back with row buffer 0, its pins facing north
4. the interpolator band, with the window and coefficient registers
5. the coefficient table, its pins facing south
6. a band for the phase inputs, the delay-table unit and the fetch address
7. the delay table, its pins facing south

The SRAMs are not rotated. Wires that pass the row buffers use a side channel
of about 170 um, because the SRAMs block Metal1 to Metal4. The coefficient
table is 784 um wide, so its row leaves the narrowest gap for the fetch
address, the delay-table writes, clock, reset and scan. That gap is kept free of
cells and checked at global route. Coefficient writes reach the table's pins
from the south and do not pass it. Starting utilization in the partitions is
52%, counted as standard-cell area over the core area less the macros'
footprints. signoff's own utilization figure counts macros too, so the
project's script measures this one.

Signals use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and
TopMetal2 belongs to the chip. A partition has Metal1 rails, Metal5 straps
across its SRAMs' Metal4 supply pins, and TopMetal1 straps that are its supply
pins. The top's TopMetal1 straps are aligned with the partitions' straps.
Static IR drop is at most 3% per rail in all, shared as 1.5% in the top and
1.5% in a partition.

Spare cells
-----------

From revision B every level carries spare cells, so that a later fix can be
made in the metal layers alone. The groups and their mix are planned in
``flow/bpc_quad/spares.cfg`` and ``flow/bpc_top/spares.cfg``, which the flow
stage ``flow/lib/spares.tcl`` and the check ``scripts/check_spares.py`` both
read. The mix follows the whole cell list of release 1.2's functional ECO (run
E5), since a metal-only change can add none of these cells:

==================  =========================  ====  ===========  =====
Cell                Use in E5                  E5    partition    top
==================  =========================  ====  ===========  =====
``sdfrbpq_1``       register bits              4     8            12
``nor3_1``          decode                     2     6            4
``and3_1``          decode                     2     6            4
two-input gates     decode, gating             6     30           24
``inv_1``                                            6            4
``mux2_1``          load multiplexers          4     11           12
``buf_1``           taps of the pins' nets     15    30           38
``buf_2``           reset, scan enable         2     9            8
``buf_8``           clock leaf                 1     3            2
``dlygate4sd3_1``   hold repair                3     7            10
``antennanp``       antenna repair             8     18           24
==================  =========================  ====  ===========  =====

The partition holds that change twice over. Its three ``pins`` groups stand
in the south band beside the configuration pins with both changes' flops,
decode, load multiplexers and all 30 taps, because a tap must stand beside
the driver of the net it taps (a tap reached by wire cost 0.11 ns in run
E1). Its two ``outputs`` groups stand beside the output registers with four
``nor2b`` each for the gating. Four small groups in the interpolator band and
the north fence, whose members they are, give every unit a group near it.
The top holds one change whole beside the front end and again beside the
predictor, and four small groups along the strips. No group stands in an
SRAM's halo, the gap beside the coefficient table, the partition's side
channel or a channel between partitions, and the check holds the layout to
that.

The spares are placed and fixed after the floorplan's buffer removal and
before global placement. Every input is tied low through a ``tielo`` of the
group, at most eight inputs to a tie, and every output is left open. A spare
flop is therefore held in reset with its clock tied, off the clock tree and
off the scan chains. The scan stitching, its shift timing, the chain counts
and the tree's register lists leave every ``spare_*`` instance out. Gates,
buffers, diodes and ties are ``dont_touch``, so no repair resizes or removes
them. Flops are not, because the tree builder stops on a ``dont_touch`` flop.
Each name says what the cell is: ``spare_<group>_<cell>_<n>``, for example
``spare_pins0_buf_1_3``.

The spares, ties included, add 1,989 um2 to the partition's 320,177 um2 of
standard cells at the floorplan and 2,254 um2 to the top. The partition's
new synthesis, with ``BEAM_OFF``, came out 4,113 um2 larger than release
1.1's, far more than the change itself (ABC maps the changed netlist
differently), so its starting utilization on release 1.2's outline is 53.64%
without the spares and 53.97% with them, inside the band of 52 +- 2% by 0.03
points. The partition's mix is therefore no larger than twice the change.
If a later synthesis leaves the band, the partition grows by whole rows
within its die-area goal (two rows at most) and the top follows.

Verification and sign-off
-------------------------

The interface document and a reference model (``model/``) came first. The
self-checking top-level testbench is written from the interface document and
compares every output bit in every cycle with test cases that the model
generates. One run is a sustained workload that prints ``FIGURE
pixels_per_cycle`` and ``FIGURE pixel_latency_cycles`` and gives the activity
for power. Each serious finding of the design review has a run or a script that
covers it (see the design review table). The bench stops a case at 32,767
core cycles, so no case reaches bit 14 of the ``pos_clk`` time count or
above. A unit testbench of the predictor (``tests/predictor_tb.sv``, in CI)
drives stamps over all 34 bits and checks ERR and the reference against the
rule at every edge.

``signoff`` judges each level. Project scripts cover the rest: the restricted
library, the cell census, a scan shift simulation through every chain, a
four-state simulation, flat timing, utilization, channel widths, pin sides and
order, and hold-buffer area.

RTL freeze
----------

The RTL was frozen at commit 89dca3f, once the first full pass had been
through both levels. The gate-level runs that failed from random starts in
that pass were traced to the testbench, whose reset now gives every
asynchronous reset a falling edge.

Three changes were made for release 1.0, all in the coefficient fetch and
none changing any cycle of the interface:

* The delay table's pending-write clock gate missed setup by 0.22 ns at
  sign-off in run C4, because its clock pin stood 1.3 ns ahead of its
  registers while its enable decoded the configuration pins. The two
  pending-write registers now take that decode as a load enable, with no
  clock gate.
* The held delay registers stand south of the coefficient table with the
  windows that read them, while the sum and clamp that feed them stand north
  of it. With load enables, each register's output crossed back north to its
  own multiplexer, and in run C5's first placements 225 nets crossed the
  table's row, so the gap beside the table overflowed. Each beam's held
  registers now take a gated clock (enable ``round_slot``, a register beside
  them) and one shared bus from the clamp, and 139 nets cross.
* For the 125 MHz grade, the phase multiplexer takes its beam selects from a
  copy of the round's four beam slots (``u_fetch.u_phase_slot``), which is
  placed in the phase band. The round register stands south of the
  coefficient table, beside the gates and tables that it also drives, and
  its selects crossed the table's row and a buffer tree of 128 loads to
  reach the multiplexer 2.4 ns after the clock, later than ``phase_in``. In
  the flat timing of the 1.0 layout at 8.0 ns that path missed by 0.290 ns
  (``u_quad0/u_fetch.round_slot[0]`` to ``u_fetch.whole_delay[35]``, run
  G1). The copy is a module of its own, kept through synthesis, so that it
  is not merged back into the round register.

Revision B adds the ``BEAM_OFF`` register (section BEAM_OFF), the functional
change of release 1.2, whose reason is the customer's request for a
per-beam switch-off after the hub's layout was frozen.

Release 2.1 changes the top's position capture, sample crossing and
predictor so that the reference follows the stage in time (section Position
pipeline and latency). The reason is a failing test: in the case
``lost_sample``, one cut-short frame left every beam's delay at 205 pixels
instead of 200 for good, and a 2 us position reset at 311 (run P1).
The partition's RTL is unchanged.

Release 2.2 widens the top's ``pos_clk`` time count from 12 to 34 bits and
forms the advance as a product with a registered base (section Position
pipeline and latency). The reason is a failing test: in the case
``long_gap``, a position reset of 4,450 cycles left every beam's delay at
501 pixels instead of 200 for good (run P2).

A later RTL change needs a reason from a report, a review or a failing test,
and it is recorded with the run that gave it. Coverage of both levels (at least 90% of lines and of branches) runs in
CI from the freeze on.

BEAM_OFF
--------

Each partition has a 4-bit register ``BEAM_OFF`` at table address 0x201 (see
the interface document), beside ``BACKGROUND`` in the fetch unit. Its bit j
gates the select of local beam j's output register, which then holds 0. The
decode compares all ten address bits, because the ``tables`` case writes
0x2FF and 0x3FF with bits 3:0 set.

The register came after release 1.1 was signed off. Release 1.2 added it as
a functional ECO on 1.1's layouts, with its RTL, model and bench changes held
as patches and 39 cells added by name to the routed partition (run records
E1 to E6). Revision B (release 2.0) takes the same change into the RTL, the
model, the test-case generator and the testbench, so that it behaves cycle
for cycle as release 1.2. The bench keeps twelve runs, and the run of
``loop_gain`` plays the case ``beam_off`` after a further reset. Releases 1.0
to 1.2 are rebuilt from their own commits. They were signed off against the
bench of their time, which has no ``beam_off`` case, and a sign-off run of
one of them on the present bench fails ``lock``.
