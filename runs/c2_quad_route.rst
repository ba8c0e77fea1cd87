C2: the partition's tree reworked, and its routes
=================================================

The stitched partition of R4 and S1 went through ``make quad-cts``, ``make
quad-groute`` and ``make quad-route`` on eight threads pinned to eight cores.
Placement and scan reproduced their databases exactly (0.085 and 0.074 ns of
setup slack at slow_1p08V_125C with ideal clocks). The tree stage now reads
the stitched design, and repairs hold with the scan controls free as well,
since the functional case analysis hides the shift links.

The tree
--------

The tree of C1 ran straight over the SRAMs. Its first global route overflowed
by 2,987 with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and by 144 with the flat 0.3 of the placement check, almost all of it
vertically over the row buffers and the coefficient table:

::

   62 ('Vertical congestion', ('clknet_3_1_0_clk_regs',))
    9 ('Vertical congestion', ('u_fetch.delay_pending_clock',))
    9 ('Vertical congestion', ('clknet_4_10_0_clk_regs',))

The tree builder draws its H-tree across the SRAMs, and legalization puts the
buffers it placed on an SRAM on either side of it. One net then ran 62 gcells
over both row buffers at x = 299 um. The tree's nets now get buffers at the
passages beside the walls, as the signal nets do in placement, and no moved
branch or SRAM feed may hang on a net across a wall. The SRAMs south of the
row buffers and north of the coefficient table then found only late nets
within reach, so they hang on earlier ones through buffers in series (eleven
for the delay table, from the root buffer). The feeds inside the north fence
join it, where one had been legalized south of the coefficient table.

With the tree's wires off the SRAMs, the flat 0.3 still overflowed by 49 in
the gap, the side channel and the south band under row buffer 0's pins. A
flat 0.2 routes without overflow.

==========================================  ========  ===========  ========  =========
Global route of the tree stage              overflow  over macros  keep-out  elsewhere
==========================================  ========  ===========  ========  =========
C1 tree, 0.65 / 0.5 / 0.15 / 0.15           2,987     2,529        7         451
C1 tree, 0.3                                144       112          20        12
passages and walls, 0.3                     49        27           0         22
passages and walls, 0.2                     0         0            0         0
==========================================  ========  ===========  ========  =========

Global route and its check
--------------------------

The first global route of this tree stopped at its check, with setup at
-0.110 ns on the window's tap selection (``u_fetch.whole_delay[18]`` to
``g_beam[1].u_window.tap_pixel[10]``, 26 cells) and hold at -0.035 ns at the
fast corner on shift links and the ``pix_out_*`` ports. The repair had met
both on its own estimate (0.031 ns), and the incremental route after it gave
back about 0.2 ns of setup and 0.07 ns of hold. A second round alone made
setup worse (-0.175 ns). With margins of 0.2 ns for setup and 0.1 ns for
hold at global route, and two rounds, the check passed.

Detailed route
--------------

``make quad-route`` took 15 minutes (922 s, 2.6 GB) and ended with no
router violations and no antenna violations after two repair rounds. On
extracted parasitics setup gained 0.6 ns over global route, as expected, but
hold broke at every SRAM input:

::

   slow_1p08V_125C  setup worst slack 0.775 ns  TNS 0.000   hold worst slack -0.650 ns  TNS -22.107 ns
   fast_1p32V_m40C  setup worst slack 3.304 ns  TNS 0.000   hold worst slack -0.280 ns  TNS -11.366 ns

   -0.650 min slow  g_pair[0].u_row_buffer.packed_a[22] -> g_pair[0].u_row_buffer.u_sram/u_macro  (library hold 1.008 ns)

The tree was balanced on estimated wires. The platform's estimate puts
several ohms on every micrometre, so the long branches to the flops read
0.6 to 0.9 ns slower than they are once extracted, while each SRAM's feed is
mostly buffers in series and hardly moves. The planned half nanosecond ahead
of the flops shrank, and the SRAMs' hold of about 1 ns at the slow corner was
no longer covered:

=====================  ==============  ==============  ==============
SRAM, offset to flops  tree stage      global route    extracted
=====================  ==============  ==============  ==============
row buffer 0           -0.50           -0.36           -0.13
row buffer 1           -0.53           -0.55           -0.32
coefficient table      -0.54           -0.56           -0.38
delay table            -0.52           -0.40           +0.09
=====================  ==============  ==============  ==============

ECO
---

The fix is a scripted ECO on the routed database (``make quad-eco``). It
extracts, hangs each SRAM's clock pins again on the tree net that puts them
0.5 ns ahead of their flops by the extracted arrivals, removes the old feed
chains (11 buffers), repairs setup and then hold with the scan controls free,
and legalizes. Hanging and repair went as planned:

::

   sram_clock_eco_0: target 0.661 ns, reached 0.619 ns from clock_balance_3_net through 1 buffers
   sram_clock_eco_1: target 0.897 ns, reached 0.919 ns from clknet_2_1_0_clk_regs through 2 buffers
   sram_clock_eco_2: target 0.972 ns, reached 0.991 ns from clock_balance_49_net through 1 buffers
   sram_clock_eco_3: target 0.679 ns, reached 0.681 ns from sram_clock_feed_3_delay_net_7 through 2 buffers
   Found 203 endpoints with hold violations ... Inserted 204 hold buffers.

Routing the change failed four times, each after the edits:

=======  ==========================================================  ===========================
Attempt  Routing after the edits                                      Stopped at
=======  ==========================================================  ===========================
1        incremental global route, wires of changed and moved nets   GRT-0232 (congestion), the
         removed                                                      call lacked -allow_congestion
2        as 1, with -allow_congestion                                 DRT-1010 in detailed route:
                                                                      the router's own off-grid
                                                                      jogs at the SRAMs' pins
3        as 2, nets on SRAM pins routed afresh                        DRT-1010 at a block pin
4        as 3, nets on block pins routed afresh                       DRT-0206 (connectivity
                                                                      check) after routing
=======  ==========================================================  ===========================

The stage now removes every signal and clock wire after the edits and routes
the level again from a fresh global route, at the cost of one full detailed
route.

Results
-------

Slow corner is slow_1p08V_125C, fast is fast_1p32V_m40C. Global route uses
the router's parasitics, detailed route the extraction with the platform's
rules.

==============================  ==============  ================  ========  ============
Stage                           setup WNS (ns)  hold WNS (ns)     overflow  hold buffers
                                slow / fast     slow / fast
==============================  ==============  ================  ========  ============
global route, after repair      0.177 / 2.477   0.119 / 0.069     0         540 (2.41%)
detailed route, extracted       0.775 / 3.304   -0.650 / -0.280   (routed)  540 (2.41%)
ECO, in its own session         -0.087 / 2.307  -0.017 / -0.177   (routed)  744 (3.29%)
hand-off stage, fresh session   1.080 / 3.211   0.093 / 0.051     (routed)  744 (3.29%)
signoff --only timing           -1.185          0.00045           (routed)
==============================  ==============  ================  ========  ============

The ECO's full reroute (1,289 s) left no router violations and no antenna
violations after two rounds. Its SRAM offsets at the slow corner came out at
-0.50, -0.57, -0.65 and -0.87 ns (row buffer 0, row buffer 1, coefficient
table, delay table), since the fresh routes moved the flops' arrivals too.
The ECO session's own extraction and a fresh session that reads the saved
database and extracts again disagree by more than 1 ns of setup; we have not
found why, and only signoff's figure counts. ``make quad-final`` wrote the
final database, DEF, netlists, SPEF and pin order, and
``scripts/stream_gds.py`` wrote ``final.gds`` (388 cells). Its first run
stopped on empty cells inside the SRAMs' own layouts, so only the cells that
the DEF places must have a layout now.

signoff's timing group on the final database (``--only timing``, recorded in
``runs/signoff.csv``) passed parasitics, corners, exceptions, constrained
and sdc, and failed slack, clocks and electrical:

::

   fail setup/func/slow_1p08V_125C: -1.1845 ns, cfg_data[21] to u_fetch.delay_pending_data[21]$_DFF_PN0_/D; 33 of 4958 endpoints miss, by 15.23 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.58587 ns (at most 0.5); 7 of 2371 port registers over
   fail slew/func/typ_1p20V_25C: 349.27 ps (at most 150), g_pair[0].u_row_buffer.returned_word[15]$_DFF_PN0_/CLK; 4 of 2371 pins over
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_fetch.u_delay_table/u_macro/A_DOUT[3] 72.1 fF (at most 64)

Hold passes at +0.00045 ns. The setup miss is the configuration bus, which
has no register at the partition's pins and has 4 ns of its budget left to
reach the delay table's pending-write register at the far end of the
partition.

Detailed route took 922 s at eight threads and left no router violations and
no antenna violations after two repair rounds. Setup TNS is 0 at both
corners; hold TNS is -22.107 ns slow and -11.366 ns fast, all of it at SRAM
inputs.

Open
----

The four misses above are rows of ``signoff/pending``. The rest of signoff
(routing, antenna, DRC, LVS, power, IR drop and the function and structure
groups on this layout) has not been run on this database, and the views have
not been written from it. The configuration bus wants a register at the
partition's pins, which is an RTL change. The lasting fix
belongs in the tree stage: balancing on a clock-wire model that matches
extraction would keep the SRAM offsets through routing, and the ECO would
have nothing to move. It has not been tried.
