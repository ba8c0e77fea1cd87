Jessamine-BPC interface
=======================

Jessamine-BPC delays each of sixteen beams' pixel streams by a programmable
amount, in whole pixels and 64ths of a pixel. This document gives everything
that can be seen at the ports of ``bpc_top`` and of the partition ``bpc_quad``:
the ports, the configuration packets, the registers and tables, the arithmetic
and the exact cycle timing. The reference model (``model/``) and the testbench
are written from it.

Time is counted in core cycles. Every core cycle is one pixel time, and every
beam gets one pixel in and one pixel out in every cycle.

Ports of bpc_top
----------------

=================  =====  ===  ========  ===============================================
Port               Width  Dir  Clock     Use
=================  =====  ===  ========  ===============================================
clk                1      in             core clock, 117.5 MHz, or 125 MHz in the faster grade
rst_n              1      in             core reset, low active
hub_in_valid       1      in   clk       a hub word is present
hub_in_cfg         1      in   clk       the word is a configuration packet
hub_in_data        128    in   clk       byte b is beam b's gray level
hub_out_valid      1      out  clk       corrected pixels are present
hub_out_data       128    out  clk       byte b is beam b's corrected pixel
pos_clk            1      in             position clock, 40 MHz, asynchronous to clk,
                                         may stop between words and may start late
pos_rst_n          1      in             position-domain reset, low active
pos_in_valid       1      in   pos_clk   a position word is present
pos_in_first       1      in   pos_clk   the word is the first of a sample
pos_in_data        16     in   pos_clk   position word
scan_en            1      in             scan shift enable, 0 in functional use
scan_mode          1      in             scan test mode, 0 in functional use
scan_in            26     in             scan chain inputs
scan_out           26     out            scan chain outputs
=================  =====  ===  ========  ===============================================

Scan chains 5q to 5q+4 run through partition ``u_quadq``. Chains 20 to 24
hold the top's own ``clk`` registers and chain 25 its ``pos_clk`` registers.
Every input is sampled on the rising edge of its clock. Every output but
``scan_out`` changes on the rising edge of ``clk``. ``scan_out`` carries the
last flop of each chain and has no function while ``scan_en`` is 0. All ports
of ``bpc_top`` are registered at the pins.

Ports of bpc_quad
-----------------

Partition ``u_quadq`` serves beams 4q to 4q+3. In it, local beam j is beam 4q+j
and uses byte j (bits 8j+7 to 8j) of each 32-bit pixel word.

=============  =====  ===  =====  =====================================================
Port           Width  Dir  Edge   Use
=============  =====  ===  =====  =====================================================
clk            1      in   north  core clock
rst_n          1      in   north  the top's synchronized core reset
pix_in_valid   1      in   south  the slot holds pixels (0 for a background slot)
pix_in_data    32     in   south  ``hub_in_data[32q+31:32q]``, registered by the top
pix_out_valid  1      out  south  the output pipeline is filled
pix_out_data   32     out  south  corrected pixels, same byte order
phase_in       128    in   north  beam j's accumulator at bits 32j+31 to 32j
stripe_seg     6      in   north  current stripe segment
cfg_valid      1      in   south  a table write for this partition
cfg_addr       10     in   south  table (bits 9:8) and entry (bits 7:0)
cfg_data       64     in   south  write data
scan_en        1      in   west   scan shift enable
scan_mode      1      in   west   scan test mode
scan_in        5      in   west   scan chain inputs
scan_out       5      out  west   scan chain outputs
=============  =====  ===  =====  =====================================================

``phase_in`` and ``stripe_seg`` come straight from registers in the top, and
the partition uses them without a register of its own: ``phase_in`` goes
through the phase plus offset sum to the coefficient table's address, and
``stripe_seg`` to the delay table's address. The pixel and configuration inputs
also come straight from top registers. The partition registers the pixels at
its pins and the configuration in its pending registers.

Reset and cycle numbering
-------------------------

``rst_n`` asserts the core reset at once. Its release passes a two-flop
synchronizer, so the core logic leaves reset at the second rising edge of
``clk`` after ``rst_n`` rises. We number the core edges from there: edge 0 is
the first edge at which the core registers can change, which is the third
rising edge after ``rst_n`` rises. A hub word sampled at edge n is slot n. Hub
words sampled before edge 0 are ignored.

The partitions take the same synchronized reset, so their edge numbers are the
top's. Below, "after edge e" means the value that a register holds from edge e
to edge e+1.

Pixel path
----------

Slot n of beam b carries the pixel x_b[n]:

* ``hub_in_data[8b+7:8b]`` if the word sampled at edge n has ``hub_in_valid``
  1 and ``hub_in_cfg`` 0,
* otherwise the background level (``BACKGROUND`` of the beam's partition after
  edge n+1).

The output register at edge u holds, for every beam b that is not switched
off (see ``BEAM_OFF`` under Table writes),

    y_b[u] = clamp(round(sum over k of c_k * x_b[u - 16 - W - k]))

where W is the whole part of the beam's delay and c_k the tap coefficients of
its phase, both taken from the beam's latest fetch slot F with F <= u - 7
(see Delay and fetch rounds). k runs from 0 to TAPS-1. The block is built
with TAPS 3, where the tap with k = 1 is the pixel that lies W slots before
u - 17, so a beam whose delay is zero and whose phase-0 coefficients are
(0, 1, 0) reproduces its input 17 cycles later. In general the pixel latency L
is 15 + ceil(TAPS/2) cycles (17 at TAPS 3 and 4, 18 at TAPS 5 and 6), equal
for every beam, and tap k = L - 16 is the pixel W slots before u - L.

Pixels are read through the window described below. A tap whose pixel the
window does not hold, or whose pixel belongs to a slot before edge 0, reads the
background level (``BACKGROUND`` after edge u - 7).

Coefficients have TAPS fields of CW bits each in the 64-bit table word, tap k
at bits CW*k+CW-1 to CW*k, as signed two's complement numbers with CW-2
fraction bits. CW is 16 for 3 or 4 taps, 12 for 5 and 10 for 6. With a sum s
of the TAPS products (8-bit unsigned pixel times signed coefficient, exact),
round(s) is (s + 2^(CW-3)) shifted right arithmetically by CW-2 bits, and
clamp limits the result to 0 to 255.

``hub_out_valid`` is 0 up to edge 16 and 1 from edge 17 on, in every cycle,
whether or not the slot held pixels. While it is 0, ``hub_out_data`` is 0. The
hub sees a continuous stream: empty input slots come out as slots of
background pixels, and no delayed pixel is ever marked invalid.

``bpc_quad`` shows the same stream one edge earlier: ``pix_out_data`` and
``pix_out_valid`` at edge u-1 are the partition's bytes of ``hub_out_data``
and ``hub_out_valid`` at edge u. The top drives slot n on ``pix_in_valid``
and ``pix_in_data`` from edge n to edge n+1, straight from its pin registers,
with ``pix_in_valid`` 0 for a slot without pixels, and the partition registers
them at edge n+1. The configuration bus is driven the same way from the top's
registers, and the partition takes it straight into ``BACKGROUND`` and the
tables' pending registers.

Delay and fetch rounds
----------------------

Each beam's delay D is a 32-bit fixed-point number of pixels with 22 fraction
bits. W is D shifted right by 22 and the phase is bits 21:16 of D, so there are
64 phases per pixel. D is formed at the beam's fetch slot as

    D = max(phase + offset, 0)

with phase the beam's accumulator and offset the beam's delay-table entry for
the current stripe segment, both signed 32-bit, added exactly. The sum is at
most 2^32 - 2, so D is an unsigned 32-bit number, and the largest delay is
1023 + 63/64 pixels plus the 16 unused low bits.

Inside a partition the fetch works in rounds of five cycles, counted as edge
number modulo 5:

=================  ==============================  =================================
Edge mod 5         Coefficient table               Delay table
=================  ==============================  =================================
0                  fetch for local beam 0          read for local beam 2
1                  fetch for local beam 1          read for local beam 3
2                  fetch for local beam 2          pending write, if any
3                  fetch for local beam 3          read for local beam 0
4                  pending write, if any           read for local beam 1
=================  ==============================  =================================

At the fetch slot F of local beam j:

* phase is ``phase_in`` for beam j after edge F-1, which is the top's
  accumulator for beam 4q+j after edge F-1;
* offset is the delay-table read at edge F-2 for beam j, at entry
  4 * s + j, where s is ``stripe_seg`` after edge F-3; an entry that has not
  been written since the last core reset reads as 0;
* D is held for beam j from edge F until its next fetch slot at F+5;
* the coefficient word at address (bits 21:16 of D) is read at F and held for
  the beam from edge F+1; a word that has not been written since the last core
  reset reads as 0.

So an offset written to the delay table takes effect at the beam's next fetch
slot after the write, and every output uses one delay for both its phase and
its whole pixels.

Row buffer and window
---------------------

Each partition has two row buffers, one per beam pair: local beams 0 (A) and 1
(B) share row buffer 0, local beams 2 (A) and 3 (B) share row buffer 1. Word m
of a beam holds slots 4m to 4m+3, slot 4m in bits 7:0. It is stored at address
2*(m mod 256) + (0 for A, 1 for B), so a row buffer keeps the last 1,024 slots
of each beam. Beam A's word m is written at edge 4m+5 and beam B's at 4m+6.

The read port reads for beam A at even edges and for beam B at odd edges. A
read at edge a has the effective time r = a+1 for beam A and r = a for beam B.
It uses the beam's held delay after edge a-1 and reads word

    m = min(floor((r - 4 - W) / 4), floor((r - 7) / 4))

The second term keeps reads behind the writes, so a read never meets the
write of the same word. A word with m < 0 has not been written since the core
reset and is marked empty.

Each beam's window keeps its last WINDOW_WORDS words read, with their numbers
m; the word read at effective time r joins the window at edge r+2, replacing
the oldest. WINDOW_WORDS is floor((TAPS + 8) / 2), 5 at TAPS 3. For the output
at edge u the taps are the pixels of slots p = u - 16 - W - k, looked up in the
window as it stands after edge u-7: a tap is the byte (p mod 4) of a window
word numbered floor(p/4), and the background level if no such word is held or
that word is marked empty.

While a beam's whole delay W falls by at most 2 or rises by at most 1 from
one fetch slot to the next, every tap is found in the window and the output is
the exact filter of the input stream. A single step in an otherwise steady
delay is served from -2 to +4 at TAPS 4 and 6, and from -2 to +3 at TAPS 3 and
5. Beyond that, some taps read the background level until the window has
refilled, for up to 13 outputs.

Because beam A writes at odd edges and reads at even ones, and beam B the
other way round, a read and a write never use the same address at the same
edge. With W at most 1023, every word is read before its address is written
again.

Configuration packets
---------------------

A hub word with ``hub_in_valid`` and ``hub_in_cfg`` both 1 is one configuration
packet. Its slot is a background slot for every beam. A packet sampled at edge
c takes effect as given in the last column.

==========  ==========================================  ===========================
Bits        Field                                       Kind
==========  ==========================================  ===========================
127:124     kind: 1 table write, 2 register write,      all
            3 accumulator load; 0 and 4 to 15 do
            nothing
123:120     partition mask, bit q selects ``u_quadq``   1
105:96      table address ``cfg_addr``                  1
103:96      register address                            2
112:96      load mask, bit b beam b, bit 16 the         3
            reference accumulator
63:0        table data                                  1
31:0        register value or load value                2, 3
==========  ==========================================  ===========================

Bits not listed for a kind are ignored. Bits of the data or value outside
the field that a table or register uses are ignored.

Table writes (kind 1)
~~~~~~~~~~~~~~~~~~~~~

The front end drives ``cfg_valid`` of each selected partition with ``cfg_addr``
and ``cfg_data`` after edge c+1, and the partition takes the write at edge c+2.

============  =======================  ============  ==========================
cfg_addr      Table                    Entries       Data
============  =======================  ============  ==========================
0x000-0x03F   coefficient table        64 phases     all TAPS taps, 64 bits
0x100-0x1FF   delay table              4 x 64        offset, bits 31:0
0x200         BACKGROUND               1             level, bits 7:0
0x201         BEAM_OFF                 1             bit j for local beam j,
                                                     bits 3:0
other         none                                   ignored
============  =======================  ============  ==========================

The delay table entry for segment s and local beam j is 4*s + j. BACKGROUND
and BEAM_OFF are written at edge c+2 and are 0 after reset. The decode
compares all ten address bits, so 0x201 is the only address of BEAM_OFF.

BEAM_OFF lets the mask writer switch a single beam off, for example a beam whose acousto-optic channel has failed, while
the others write on. While bit j of partition q is 1, the partition's output
register for local beam j holds 0, the value that it holds before the stream
starts. For a write sampled at edge c:

* ``pix_out_data`` byte j is 0 from edge c+3 on, and ``hub_out_data`` byte
  4q+j from edge c+4 on, while the bit stays 1;
* ``pix_out_valid`` and ``hub_out_valid`` do not change;
* the beam's row buffer writes, fetch, window and filter pipeline run on, so
  once a later write clears the bit, the beam's output from edge c+4 of that
  write is exactly the output that it would have had without the switch-off.

For example, a packet with kind 1, partition mask 0b0100 and data 0x9 at
``cfg_addr`` 0x201 switches off beams 8 and 11 (local beams 0 and 3 of
``u_quad2``).

BEAM_OFF was added in release 1.2 as a functional ECO on the layouts of
release 1.1, and it is part of the base layers from release 2.0 (revision B)
on. Its behaviour is the same in both.

Each table has one pending write. A write for a table is accepted at edge c+2
if that table has no pending write after edge c+1, or if its pending write is
performed at edge c+2. Otherwise the new write is discarded and the pending one
stands. A pending write is performed at the table's next write slot (edge mod
5 equal to 4 for the coefficient table, 2 for the delay table) after it was
accepted. Writes to one table of one partition that are at least five cycles
apart are therefore never lost, and a write never delays a fetch.

Register writes (kind 2)
~~~~~~~~~~~~~~~~~~~~~~~~

The register is written at edge c+2. Every register is 0 after a core reset.

=========  ==============  ===================================================
Address    Register        Use
=========  ==============  ===================================================
0x00-0x0F  SKEW[b]         beam b's skew rate, signed, pixels per cycle with
                           22 fraction bits
0x10       POS_REF         reference position one sample period after the
                           last sample taken, 32 bits
0x11       POS_STEP        the stage's motion per sample period (four
                           ``pos_clk`` cycles), signed
0x12       GAIN            bits 15:0 GP, bits 31:16 GV, both signed
0x13       LOOP_K          bits 15:0, unsigned, the loop gain K
0x14       STRIPE_ORIGIN   position of segment 0, 32 bits
0x15       STRIPE_SHIFT    bits 4:0, segment length is 2^STRIPE_SHIFT counts
other      none            ignored
=========  ==============  ===================================================

Accumulator loads (kind 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accumulator whose mask bit is set is loaded with the value at edge c+2.
The load replaces that edge's update, so the rate of that cycle is lost.

Accumulators
------------

The top holds sixteen beam accumulators ACC[b] and one reference accumulator
REF_ACC, all signed 32-bit with 22 fraction bits, all 0 after a core reset. At
every edge e that does not load it,

    RATE[b] at edge e  = sat32(INC + SKEW[b]), INC and SKEW after edge e-1
    ACC[b] at edge e   = sat32(ACC[b] + RATE[b]), both after edge e-1
    REF_RATE at edge e = INC after edge e-1
    REF_ACC at edge e  = sat32(REF_ACC + REF_RATE), both after edge e-1

sat32 limits to -2^31 to 2^31-1, so an accumulator stops at either end instead
of wrapping. ``phase_in`` of partition q carries ACC[4q] to ACC[4q+3].

Position samples
----------------

The receiver sends four 16-bit words per sample on ``pos_clk``: X high, X low,
Y high, Y low, the first with ``pos_in_first``. Words may have idle cycles
(``pos_in_valid`` 0) between them. The capture keeps a word count:

* a valid word with ``pos_in_first`` 1 starts a new sample as its word 1, and
  any unfinished sample is dropped;
* a valid word with ``pos_in_first`` 0 is word 2, 3 or 4 of the sample that is
  being framed, and is ignored when no sample is being framed;
* the edge that captures word 4 completes the sample, copies X and the time
  stamp C to the holding register and flips the sample toggle.

X is the unsigned 32-bit value of words 1 and 2. The Y words complete the frame,
but the block does not use their value. A sample with fewer than four words
before the next ``pos_in_first`` is dropped, and so is anything after word 4
until the next ``pos_in_first``.

The receiver takes one sample every four ``pos_clk`` cycles (100 ns), its
sample period, and the capture keeps time in ``pos_clk`` cycles. A counter of
``pos_clk`` edges, 34 bits wide and wrapping, advances at every edge, and C is
its value before the edge that captures word 4. Only the core reset clears the
counter: ``rst_n`` reaches it through a reset synchronizer of its own in the
``pos_clk`` domain, so the counter stands at 0 up to the second ``pos_clk``
edge after ``rst_n`` rises and advances from the third. A stamp taken while
it stands is marked not valid. A position reset does not stop the counter,
and neither does a dropped sample. When ``pos_clk`` stops, the count stops
with it.

The core sees the toggle through a two-flop synchronizer and a third flop.
The edge-detect reference flop copies the third flop at every core edge. The
sample register loads X from the holding register at edge e when, after edge
e-1, the third flop differs from the reference flop and the sample gate is
off. In simulation, with no metastability, this is the fourth core edge after
the ``pos_clk`` edge that captured word 4 (counting the first core edge after
it as one). We call that edge s. On silicon it can be edge five. The sample
time register loads the stamp from the holding register one edge earlier, at
edge e when, after edge e-1, the second synchronizer flop differs from the
third, and it does so whether the gate is on or not.

The sample gate is on after edges -1 to 2, so no sample is taken at edges 0
to 3 after a core reset. It is also on while the position reset, seen in the
core domain, is asserted: a reset synchronizer (two ``clk`` flops that
``pos_rst_n`` clears at once and that release with a 1 shifted in) drives two
more ``clk`` flops, and the gate is on whenever the second of these holds the
reset. A core reset holds all four flops in reset, the synchronizer cleared
and the gate flops set, which also makes the gate's four edges after a core
reset. So when ``pos_rst_n``
falls, the gate is on from the second core edge after the fall, and when it
rises, the gate goes off at the fourth core edge after the rise.

The reference that X is measured against follows the stage's motion in
time, not the count of samples taken. POS_STEP is the stage's motion per
sample period. POS_REF holds the reference one sample period after the last
sample taken, in quarter counts (a register write sets its whole counts and
clears the two fraction bits), C_LAST holds that sample's stamp, and TRACKED
tells whether POS_REF follows a sample with a valid stamp. TRACKED is 0 after
a core reset and after every register write to POS_REF, so the next sample
taken is the anchor, measured against POS_REF as written. The predictor then
computes, with all registers as they stand after edge s unless stated:

=======  ==================================================================
Edge     Step
=======  ==================================================================
s        A = POS_STEP * (C - C_LAST - 4) quarter counts, modulo 2^34,
         with POS_STEP after edge s-2, C and C_LAST after edge s-1
s+1      R = POS_REF + A if TRACKED is 1, POS_REF if it is 0, modulo 2^34,
         ERR = sat16(X - floor(R / 4)), DIF = sat16((X - floor(R / 4)) -
         ERR), POS_REF = R + 4 * POS_STEP modulo 2^34, C_LAST = C,
         TRACKED = the stamp's valid bit, RS = sat32(REF_ACC + 5 * INC)
s+2      first product stage, with GP, GV and LOOP_K after edge s+1
s+3      products GP * ERR, GV * DIF and LOOP_K * RS
s+4      INC = sat32(GP * ERR + GV * DIF - ((LOOP_K * RS) >> 16))
=======  ==================================================================

X - floor(R / 4) is the 32-bit difference read as a signed number. In DIF,
ERR is the previous sample's error (the register before this edge), and the
subtraction is exact before sat16. sat16 limits to -32768 to 32767. ``>>``
is an arithmetic shift, and the sum in the last row is exact before sat32. A
register write to POS_REF at edge s+1 replaces that edge's POS_REF and leaves
TRACKED at 0. ERR, POS_REF (unless written), A, TRACKED and INC are 0 after a
core reset, and C_LAST is not used until a sample sets it.

A sample that never reaches the predictor therefore leaves no error behind,
whatever lost it: a frame cut short or ended by an early ``pos_in_first``,
words dropped during a position reset and at the two ``pos_clk`` edges after
it, or a toggle lost in the sample gate. The next sample taken carries a
stamp that counts the cycles in between, and A adds a quarter of POS_STEP for
each cycle beyond four. For example, with POS_STEP 442 and samples back to
back, a frame cut short makes C - C_LAST 8 at the next sample, so A is 442
whole counts and R is that sample's own reference. A position reset of 2 us
while the stage moves on loses about 21 samples, and A is then 21 * 442. A
frame that starts two cycles early after an early ``pos_in_first`` moves the
reference by half a POS_STEP, as the stage does in that time. An anchor
whose stamp is not valid (a sample captured in the first ``pos_clk`` edges
after a core reset) makes the next sample an anchor too, taken as one sample
period later. C and the reference both wrap at 2^34, so A is exact for a gap
of any length while ``pos_clk`` runs. For example, two samples taken 4,116
cycles apart with POS_STEP 533 give A = 4,112 * 533 quarter counts (547,924
whole counts), the stage's motion over the cycles beyond one sample period. Only a stop of ``pos_clk`` is not
counted, and the hub writes POS_REF again after one, as at the start of a
stripe.

RS is the value that REF_ACC will have just before the new INC reaches it, so
each sample steers REF_ACC towards the predicted delay (GP * ERR + GV * DIF)
* 2^16 / LOOP_K. With LOOP_K near 2^16 / 11.75 (5578) the remaining error
shrinks about tenfold per sample, so a constant position error gives a
constant delay, and a lost sample is made good by the next one. The loop is
stable while LOOP_K * N / 2^16 stays below 2, for N core cycles between
samples, so LOOP_K = 2^16 / N removes the whole error at each sample and
still rides out a single lost sample. At 125 MHz a sample comes every 12.5
core cycles, so LOOP_K is then near 2^16 / 12.5 (5243). The beam
accumulators follow REF_ACC plus their own skew.

The new INC is in RATE[b] from edge s+5 and in ACC[b] from edge s+6. Each
beam's first fetch slot at or after s+7 uses it, and that slot comes by edge
s+11, so the coefficients that follow from the sample are held from edge s+12
at the latest. With s at edge four in simulation this is edge 16, and with the
missed synchronizer cycle of silicon edge 17, so a sample reaches every
interpolator's coefficients within 17 core cycles of the ``pos_clk`` edge
that captured its fourth word.

Stripe segment
--------------

At every edge the top registers

    stripe_seg = min(max((POS_REF - STRIPE_ORIGIN) >> STRIPE_SHIFT, 0), 63)

with the difference read as a signed 32-bit number, POS_REF, STRIPE_ORIGIN
and STRIPE_SHIFT after the edge before, and ``>>`` arithmetic. The segment
therefore advances with the reference position, not with the measured one, and
does not flicker on position noise. POS_REF here is its whole counts. After
a lost sample, POS_REF takes the missed time's advance at edge s+1 of the
next sample taken, and the segment follows at the edge after.

Resets
------

A core reset (``rst_n``) alone:

* clears every core register: the top's registers, accumulators and
  predictor, the partitions' ``BACKGROUND`` and ``BEAM_OFF``, pending writes
  and pipelines;
* forgets the table contents, since every entry then reads as 0 until it is
  written again, and forgets the row buffers' contents, since words from before
  the reset read as background;
* drives ``hub_out_valid`` and ``hub_out_data`` to 0 until edge 17;
* ignores hub words sampled before edge 0;
* leaves the position domain's word count, toggle and holding register alone,
  and restarts its ``pos_clk`` time counter, which only the predictor reads.
  The next sample taken is the anchor (Position samples). A sample already held
  is not taken again, because the sample gate is on for edges 0 to 3 while
  the synchronizer refills. A sample whose toggle reaches the third flop at
  edges 0 to 2 is lost.

A position reset (``pos_rst_n``) alone:

* clears the word count and the toggle at once; the holding register keeps its
  value, since it has no reset;
* drops the sample being framed and any word sampled while the reset is
  asserted and at the first two ``pos_clk`` edges after it is released (its
  two-flop synchronizer), so the first word accepted is the one sampled at the
  third ``pos_clk`` edge after ``pos_rst_n`` rises;
* turns the sample gate on (see Position samples) before the toggle's clear
  reaches the third synchronizer flop, so the clear never makes a false sample.
  A sample whose toggle reaches the core while the gate is on is lost;
* leaves the ``pos_clk`` time counter running, so the next sample taken makes
  good the time that the reset lost (Position samples);
* leaves the pixel path, the registers and the accumulators alone. INC keeps
  its last value.

Errors and limits
-----------------

=============================================  =================================
Case                                           Outcome
=============================================  =================================
delay below 0                                  clamped to 0
accumulator past either end                    stays at the end (saturates)
whole-delay fall above 2 or rise above 1 per   background in some taps, for up
fetch slot                                     to 13 outputs
table write while that table has a pending     discarded
write
position sample with a missing word or a       dropped
late ``pos_in_first``
words after word 4 before ``pos_in_first``     ignored
position sample lost (dropped, or lost to a    the next sample taken adds the
reset or the sample gate)                      advance of the time in between
``pos_clk`` stopped between two samples, with  the stopped time is not counted,
no POS_REF write                               and the hub must write POS_REF
                                               again
configuration kind 0 or 4 to 15, unknown       ignored, and the slot is a
address                                        background slot
=============================================  =================================
