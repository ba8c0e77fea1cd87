Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and again later from the plan and the requirements alone. Each row is a fault
that was shown with a concrete case, the fix that the plan and the interface
document now carry, and the testbench run (``+test=NAME``) or script that would
fail if the fault came back. Rows 13 to 16 come from the second review.
Rows 17 to 20 come from a third review, of the changes that followed the
first full pass (the coefficient table clocked after its registers, the
pending-write registers without a clock gate, and the partition's port
budgets derived from flat timing), made from the requirements and the
changed specification alone. Row 21 is the RTL change for the 125 MHz grade.
Rows 22 to 30 cover the functional ECO of release 1.2, ``BEAM_OFF`` (the
specification, section BEAM_OFF). Rows 22 to 25 were found in
the ECO's plan before it was written, and rows 26 to 30 by a fresh review
from the requirements, the changed specification and the ECO's plan and
scripts. Rows 31 to 35 were found in the plan of revision B (release 2.0)
before it was written, and rows 36 to 45 by a fresh review of revision B's
changes (the fold of ``BEAM_OFF``, the spare stage and its check, the
budgets, the reset's early launch and run F2), made from the requirements,
the plan and the changed files before any layout of revision B was finished.
The checks named for rows 31 to 45 ran on revision B's working build (runs
C12 and T11) and again on release 2.0's clean-checkout build (runs C13 and
T12).
Rows 46 to 48 are faults found in release 2.0 (a lost position sample, the
untimed race of the sample gate, and CI without the partition's mutants).
Rows 49 to 52 come from a review of their fix by a reviewer who had no part
in it, made from the changed documents, RTL, model and constraints before
the top was laid out again (release 2.1).
Row 53 is a fault found in release 2.1 (the ``pos_clk`` time count wrapped
after 4,096 cycles). Rows 54 and 55 come from a review of its fix at commit
1eb8f17 by a reviewer who had no part in it, made from the requirements, the
documents, RTL and model before the top was laid out again (release 2.2).
That review also counted 41,003 synthesized cells at the top against the
size check's 39,000, but the check counts cells without buffers and ties
(31,711 at commit dac41f1, run P2), so no fault was shown. The fix changed
once more after the review, when both terms of the advance came to take
POS_STEP one edge late (run P2). Rows 56 to 59 come from a second review by
a reviewer who had no part in either change, of that change (commit
dac41f1) and of the late capture of the advance register in the top's flow
(commit 5c4639f, run T17), made from the requirements, the documents, RTL,
model and the working build's reports. It traced the POS_STEP that each
sample uses for writes at s-4 to s+1 in the RTL and the model, ran the
predictor's unit testbench, and read hold, removal and the clock gate's
enable around the late register in T17's sign-off, with no fault there.
Row 60 is a fault found in the layout of main at commit b4e022c: the
antenna rule on the top's GDS, which the router's check does not see.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A beam's delay rises through 13.0 between two fetch slots. The fetch at
       12 + 63/64 loads phase 63 while the window already follows the new
       whole pixel, so two outputs use a delay near 13.98.
     - serious
     - The delay (phase plus offset) is sampled once at the fetch slot and
       held for the round. The window takes its whole pixels from the same
       held value.
     - run ``sweep`` (skew rates of both signs crossing whole pixels, every
       output compared with the model)
   * - 2
     - Two pixels of each beam per word, with alternating reads, give exactly
       one pixel per cycle per beam. At a skew rate of -1/4096 pixel per cycle
       the window runs one pixel short after a few crossings.
     - serious
     - Four pixels of one beam per word, beams at alternate addresses, so each
       beam gets two pixels per cycle. The window keeps five words at TAPS 3, with spare
       pixels on both sides.
     - runs ``sweep`` (many crossings) and ``segments`` (offset steps at
       segment boundaries)
   * - 3
     - A stripe ends on an odd pixel, or a configuration word sits inside a
       stripe. The packer waits for a partner that never comes, so the word is
       never written and later taps read old data.
     - serious
     - The datapath counts core cycles. A cycle without a pixel word is a slot
       of the background level.
     - run ``gaps``
   * - 4
     - Word 4 lands in a pin register and the holding register and toggle
       change one position cycle later, so the sample reaches the core at edge
       5 to 7 and the last coefficient register loads at edge 19.
     - serious
     - Word 4 loads the holding register and flips the toggle on the same
       edge. The synchronizer is budgeted at its worst case, and phase plus
       offset is formed in the fetch slot.
     - run ``latency`` (``FIGURE pos_to_coef_cycles_max`` over many clock
       phase relations)
   * - 5
     - The accumulator ramps below zero and wraps to 1023.99 pixels, and a
       32-bit sum of phase and offset wraps the same way, so the beam jumps
       about 1,020 pixels.
     - serious
     - Signed accumulators and offsets, accumulators saturate, and the sum is
       one bit wider and clamped at zero; it cannot pass the largest delay.
     - run ``limits``
   * - 6
     - A position reset alone clears the toggle from 1 to 0, and the core takes
       a sample of zeros. A core reset alone clears the synchronizer while the
       toggle is 1, with the same result.
     - serious
     - The holding register has no reset. The core ignores toggle edges while
       the position reset is seen asserted and for four edges after its own
       reset.
     - runs ``pos_reset`` and ``core_reset``
   * - 7
     - The coefficient fetch uses the single-port table in every cycle, so
       either back-to-back writes push a fetch past 17 cycles or a write never
       gets the port.
     - serious
     - Rounds of five cycles on both tables, four fetch slots and one write
       slot. A write that arrives while its table has one pending is discarded.
     - run ``writes`` (writes during traffic and a burst that breaks the
       spacing rule)
   * - 8
     - At a delay of 1,022 or 1,023 whole pixels a read and a write address the
       same word in one cycle. The macro has no conflict handling and its model
       returns the old word.
     - serious
     - Beam A writes at odd edges and reads at even ones, beam B the other way
       round, so a read never meets a write. The largest whole delay is 1023,
       derived from the read rule.
     - run ``limits`` at the largest delay and beyond, and an assertion in the
       two-port SRAM wrapper
   * - 9
     - The configuration bus, clock, reset and scan need about 90 nets in the
       middle channel, which has about 75 tracks after derates.
     - serious
     - Partition configuration is broadcast along the south strip. Only the
       top's own settings, a 50-wire bus, go north through the middle channel.
     - global route of ``bpc_top`` with no overflow in the channels
       (overflow 0 in runs T2, T3, T4, T5 and T6)
   * - 10
     - The 784 um coefficient table leaves a 45 um gap in an 830 um partition,
       through which about 95 nets must pass.
     - minor
     - Partitions about 860 um wide, the gap kept free of cells, and
       coefficient writes arriving from the south.
     - ``make quad-congestion`` in CI: global route of ``bpc_quad`` with no
       overflow in the gap (run R4)
   * - 11
     - SRAM inputs need up to 0.95 ns of hold at the slow corner, so repairing
       hold at the fast corner alone leaves them failing at the slow one.
     - minor
     - The SRAMs are clocked about 0.5 ns early, and hold is repaired at both
       corners.
     - ``signoff`` hold at both corners at each level, which passes in runs
       C5 (+0.290 ns slow, +0.102 ns fast), T5 (+0.255 / +0.081 ns), C6
       (+0.290 / +0.100 ns) and T6 (+0.107 / +0.065 ns)
   * - 12
     - The latency table let both beams of a pair read one cycle after the
       write and counted three look-ahead taps at TAPS 6.
     - minor
     - Recounted with four-pixel words and equalized beams: 17 cycles at TAPS
       4, 18 at TAPS 6.
     - run ``workload`` (``FIGURE pixel_latency_cycles``)
   * - 13
     - ``hub_out_valid`` was the input valid delayed by the latency. With a
       programmed delay of 10 pixels the last 10 pixels of a stripe leave with
       valid low and are dropped, and a configuration word hides a real pixel
       10 cycles later.
     - serious
     - ``hub_out_valid`` is 1 in every cycle from edge 17 after a core reset,
       and empty slots carry the background level.
     - runs ``gaps`` and ``workload`` (valid and data compared in every cycle)
   * - 14
     - The accumulators integrated the position error, so a constant error of
       one pixel ramped the delay to the end of its range. An increment from
       the change of the error alone leaves up to 0.064 pixel behind at every
       sample and loses a step with a dropped sample.
     - serious
     - A skew-free reference accumulator in the top. Each sample sets the
       increment from the predicted delay less that accumulator's forecast
       value, so every sample corrects what is left.
     - runs ``position`` (the arithmetic against the model, a constant error
       settling to a constant delay, and a dropped sample), and ``pos_reset``
       with ``lost_sample`` for the reference after lost samples (row 46)
   * - 15
     - The position reset's synchronizer asserts at once and gated the sample
       capture directly, so its edge could fall in the setup window of the
       sample register's enable and load some bits of X but not others.
     - serious
     - Two core flops after the reset synchronizer drive the gate, and a third
       flop on the toggle path makes the gate arrive first. The position
       latency becomes 17 cycles, still within the limit.
     - ``scripts/check_reset_gate.py`` on the synthesized top netlist (it
       fails on the unfixed RTL), and run ``pos_reset``; RTL simulation alone
       cannot show a partial load. The race between the gate and the
       toggle's clear in the layout is row 47's check
   * - 16
     - The census counted cell names only, so a ``buf_16`` placed by timing
       repair on the shared increment would pass although the yield list
       allows it on clock nets only.
     - serious
     - ``buf_16`` and ``inv_16`` are not usable in synthesis or data-path
       repair, and the netlist census fails on any of them whose output is not
       a clock net.
     - the census script's own test (a ``buf_16`` on a data net fails)
   * - 17
     - With an ``rst_n`` budget of 2.5 ns, C4's partition would miss recovery
       into ``u_fetch.round_slot[0]`` by about 0.8 ns: its pin carried a
       0.76 ns delay cell for the old removal budget of zero, and a
       ``sg13g2_buf_1`` drove 203 fF at a 1.27 ns slew.
     - serious
     - The minimum budget of 0.2 ns removes the delay cell's reason, the
       port buffer stands at the pin, and the partition's repair rebuilds the
       reset's fanout for the 2.5 ns budget. A trial of the new ECO on C4's
       routed partition read the path at +0.308 ns.
     - the partition's sign-off slack (recovery in the asynchronous group)
       and flat timing's recovery into every partition
   * - 18
     - The minimum budgets come from the fast corner's earliest arrivals.
       Scaled to the slow corner, the top's strip registers could lead by
       about 0.31 ns on ``pix_in_*`` and 0.39 ns on ``cfg_*``, past the
       -0.2 ns budget that the partition's own slow-corner hold assumes.
     - minor
     - Not changed in the budget. Hold at the boundary is judged where both
       sides are present.
     - flat timing, which checks hold at the slow and the fast corner
   * - 19
     - The specification gave the coefficient table's move as 1 ns and the
       read path's remaining margin as 1.1 ns. In C4 the table sat 0.74 ns
       ahead of its flops, so the move is 1.24 ns and about 0.8 ns is left.
     - minor
     - The figures in the specification, section Memories, are corrected.
     - the partition's sign-off setup at the slow corner
   * - 20
     - The specification's RTL freeze section still named 89dca3f as the last
       change to the RTL after the pending-write registers changed.
     - minor
     - The section now records the change and the report behind it.
     - none needed (a document fault)
   * - 21
     - At 8.0 ns the phase multiplexer's selects came from the round register
       south of the coefficient table and reached the multiplexer 2.4 ns after
       the clock, later than ``phase_in``. Flat timing of the 1.0 layout at
       8.0 ns missed by 0.290 ns from ``round_slot[0]`` to the held delay
       (run G1).
     - serious at 125 MHz
     - A copy of the four beam slots in the phase band drives the selects
       (the specification, section RTL freeze). No cycle changes.
     - flat timing at 8.0 ns, step ``flat_timing_125`` of ``make signoff``,
       and the locked bench on the changed RTL
   * - 22
     - The top's layout does not change, so its ``[frozen]`` start would be
       its own final database. signoff's frozen check cannot compare a
       layout with itself, and both top ECO configurations would fail.
     - serious
     - The top is frozen against 1.1's final DEF, while its database stays
       1.1's.
     - ``frozen`` of ``bpc_top_beam_off`` and ``bpc_top_125_beam_off``, with
       0 cells added, moved or removed as goals
   * - 23
     - A thirteenth bench run for the new case fails the design check, which
       allows twelve.
     - serious
     - The bench copy keeps twelve runs. The ``loop_gain`` run plays its locked
       case and then, after a further reset, the case ``beam_off``
       (``+then``).
     - ``design``, ``bench`` and ``gatesim`` of the four ECO configurations
   * - 24
     - The new flops hung on the nearest leaf give it nine sinks, over the
       fanout limit of eight that binds clock nets, and a leaf below a gate
       that passes only some edges of the fetch round loses writes at the
       other edges.
     - serious
     - One new leaf buffer for the four flops, hung on an ungated net with
       room, at the output registers' arrival. ``eco.tcl`` stops (FLW 618 to
       620) on too many sinks, a gate above, or an arrival off by more than
       0.05 ns.
     - ``electrical`` and ``clocks`` of the ECO configurations, and the
       ``beam_off`` case, which writes ``BEAM_OFF`` at every edge of the
       fetch round (66 odd and 63 even edges)
   * - 25
     - Repair after the only routing step leaves its hold buffers unrouted,
       which fails ``routing`` and LVS.
     - serious
     - The repair runs in a step of its own on the edit's extraction, and the
       repaired nets are routed and extracted again.
     - ``routing`` and ``lvs`` of ``bpc_quad_beam_off``
   * - 26
     - The decode tapped ``cfg_addr[8]`` on the net nearest it, which also
       feeds the delay table's pending registers. Its load rose from 0.258 to
       0.287 pF, and the path to ``u_fetch.delay_pending_data[2]`` fell from
       +0.099 to -0.012 ns at 8.0 ns in the flow's timing (run E1). Repair
       holds every net of 1.1, so it could not win this back.
     - serious at 125 MHz
     - Each tap is a ``sg13g2_buf_1`` beside the tapped net's driver, so the
       net gains one input pin and a short stub. The worst setup slack of the
       ECO'd partition in the flow's timing is then +0.057 ns against 1.1's
       +0.053 ns (run E2).
     - the ECO's ``repair_placed_summary.rpt`` against
       ``edit_before_summary.rpt``, and ``slack`` of ``bpc_quad_125_beam_off``
   * - 27
     - CI ran neither the patched RTL nor the patched bench, so a landing that
       broke a patch or the new case would pass CI.
     - medium
     - CI makes the patched copy and runs ``lock``, ``design``, ``bench``,
       ``coverage`` (and ``mutants`` at the top) of the ECO configurations,
       and the early check of the patched partition's netlist.
     - the CI log of each landing of release 1.2 (target ``ci-beam-off``,
       which left main with revision B, where row 35's CI covers the bench)
   * - 28
     - The integration notes gave 1.0's chain lengths (475 and 474) and
       12,178 scan flops, and did not say which chain the ECO lengthens, so
       a test program built from them would load chain 0 of every partition
       four bits short.
     - medium
     - The scan table of the integration notes gives 1.1's and 1.2's chain
       lengths from the chain reports, and names chain 0 as the one that
       takes the four flops.
     - ``scan_shift_bpc_quad_beam_off`` and ``scan_shift_bpc_top_beam_off``
       in ``make signoff``, which read the ECO's chain report
   * - 29
     - The plan named a budget patch that did not exist yet, and the make
       rules found the patches by wildcard, so a missing patch was skipped
       without an error.
     - minor
     - The patches are listed by name, so a missing one stops make.
     - ``make beam-off-root`` at commit 691a5c4 (the rule left main with
       revision B)
   * - 30
     - The floorplan check of the ECO'd partition reads 1.1's floorplan and
       placement databases, so its scan checks never see the four new flops.
     - minor
     - The run record says what the step covers. The flops' master, clock
       and chain are checked by ``eco.tcl`` (FLW 617 to 622) and by the shift
       simulation of the ECO'd netlists.
     - ``scan_shift_bpc_quad_beam_off``
   * - 31
     - The partition's floorplan script sizes the core to 52% of the
       synthesized area. ``BEAM_OFF``, the spares and a new synthesis add
       three rows, and the partition reaches 1,032,336 um2, past its goal of
       1,030,000 um2. Held at 1.2's outline, utilization is about 53.2%.
     - serious
     - The floorplan takes 1.2's outline as given. Utilization is stated
       with the spares counted and without them, inside the check's band of
       52 +- 2%. If a synthesis leaves the band, the partition grows by whole
       rows within its goal and the top follows.
     - the partition's floorplan check (53.97% with spares, C12) and
       ``goals`` (die area) at both grades (C12)
   * - 32
     - Spares placed before the scan stage stop it, since a spare flop with
       a tied clock has no clock root (FLW-151), and its untimed scan input
       would fail the shift session. Spare buffers put in at the floorplan
       are stripped by its buffer removal, and a group in the north band
       outside the fence fails the floorplan check.
     - serious
     - Scan stitching, shift timing and chain counts leave ``spare_*`` out.
       Spares go in after the buffer removal, with ``dont_touch`` on gates
       and buffers only, and a group in a fence is a member of it.
     - CI's flow through placement and scan stitching with the spare check,
       the floorplan check, and the scan shift simulation on the final
       netlists (C12, T11)
   * - 33
     - A spare mix counted from E5's flops, gates, taps and clock leaf misses
       the 2 reset and scan-enable buffers, 3 hold buffers and 8 antenna
       diodes that E5 also needed, and its taps had to stand beside their
       drivers at the configuration pins. A metal-only repeat from evenly
       spread groups fails ``base_layers`` or setup.
     - serious
     - The mix is sized from E5's whole cell list, with ``dlygate4sd3_1``
       and ``antennanp`` spares, and a share of the groups stands beside the
       configuration pins.
     - ``scripts/check_spares.py`` with its test of bad layouts, on both
       final DEFs (C12, T11), and the integration notes' generated spare
       tables
   * - 34
     - F1's corrected minimum budgets are fast-corner figures. The top's
       strip registers lead by about 0.39 ns and 0.31 ns at the slow corner,
       the partition applies one minimum at both corners, and slow-corner
       hold at the pin registers would fail flat by up to 0.4 ns.
     - serious
     - A minimum budget is never raised above the earlier of the slow and
       fast corners' earliest arrivals.
     - flat timing at both corners at both grades, which fails on a
       minimum above the earliest side (C12, T11: every minimum room at or
       above 0)
   * - 35
     - The relocked bench holds the ``beam_off`` case, so a sign-off run of
       1.0, 1.1 or 1.2 from its own commit fails ``lock``, and main fails
       ``lock`` until revision B's bench lands.
     - minor
     - The bench lands first, with the RTL, model and case generator.
       Releases 1.x are rebuilt from their commits and were signed off
       against the bench of their time, as the README and release notes say.
     - CI on the landing that folds ``BEAM_OFF`` into the sources
       (``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` of both
       levels in ``make ci``)
   * - 36
     - The spare flops' clock pins are tied, so their arrival is minus
       infinity, and they entered the partition's list of register clock
       pins. The tree's balance target became minus infinity, no branch was
       moved, 287 of 2,379 registers ended more than 0.5 ns from the mean,
       and hold repair took 986 buffers against 398 in release 1.2.
     - serious
     - The tree's register lists leave ``spare_*`` out, and a mean arrival
       over any pin without a finite arrival stops the stage (FLW 344).
     - the partition's cts stage and sign-off ``clocks`` (C12: 0 of 2,379
       registers over 0.5 ns at global route, 460 hold buffers at the tree)
   * - 37
     - Against release 1.2's top the maximum budgets of ``phase_in``,
       ``stripe_seg`` and ``rst_n`` have no room, and flat timing printed the
       room but failed only on negative slack, so a layout with no room
       passed.
     - serious
     - Flat timing compares every partition pin group with the budgets of
       the partition's SDC of the same mode and fails in functional mode on
       less than 0.15 ns of room on a maximum, a negative room on a minimum
       at either corner, or a group without a timed pin. Seen to fail on
       release 1.2's layouts against revision B's budgets.
     - ``flat_timing`` and ``flat_timing_125`` in ``make signoff``
   * - 38
     - The top's flow bound each partition input by ``set_max_delay`` to an
       absolute time, but OpenSTA adds the arrival at the partition's clock
       pin and takes off the uncertainty and the model's setup, so the bound
       was loose by several nanoseconds and differed from pin to pin.
     - serious
     - Each pin's bound is set, its required time measured, and the bound
       set again less the difference, so that the required time equals the
       partition's mean plus the budget less 0.15 ns (checked on a placed
       top: 74.536 ns required for a target of 74.536 ns).
     - the top's cts, global route and ECO stages (FLW 343), and the flat
       room check of row 37
   * - 39
     - The partition's spares could not repeat release 1.2's change twice
       where it is needed. E5's decode used three-input gates beside the
       configuration pins and its gating four ``nor2b`` beside the output
       registers, while the plan held two-input gates spread over the
       partition.
     - medium
     - The partition's ``pins`` groups hold two ``nor3`` and two ``and3``
       each with both changes' flops and taps, and two ``outputs`` groups
       beside the output registers hold four ``nor2b`` each.
     - the spare check and the plan's ``near`` lines
   * - 40
     - The top's six groups each held one flop and three taps, 900 to 1,200
       um apart, so no place on the top could build one change of E5's size,
       and CI never placed the top's spares.
     - medium
     - Two ``change`` groups, each one E5 change whole (4 flops, 15 taps,
       the decode, gating and repair cells), stand beside the front end and
       the predictor, with four smaller groups along the strips.
     - the spare check on the top's final DEF (T11) and CI's check of the
       top's spares stage
   * - 41
     - The spare check compared the layout only with the plan that placed
       it, so a group in a halo, in the coefficient table's gap, in a channel
       or far from the pins it serves passed.
     - medium
     - The check also holds every spare to a row of the DEF, outside every
       placement blockage, region it does not belong to and keep-out of the
       plan, and each group named by a ``near`` line to its pins, with bad
       cases for each in its test.
     - ``tests/test_spares_check.sh`` in CI, and the spare check in ``make
       signoff``
   * - 42
     - The early launch of the reset synchronizer and the stripe segment's
       registers was not checked against its target, although sign-off's
       ``clocks`` allows 0.5 ns beside macros.
     - minor
     - The top's tree stage stops when the reached arrival lies more than
       twice the hang tolerance from its target (FLW 345).
     - the top's cts stage and sign-off ``clocks``
   * - 43
     - The tree's hold-buffer count took the spare delay cells as hold
       buffers, while the hold-share script left out every spare, so a later
       change that uses a spare delay cell for hold would never be counted.
     - minor
     - Both count a spare delay cell as a hold buffer once a change has
       taken its input off the group's tie.
     - ``hold_share`` in ``make signoff``
   * - 44
     - The integration notes included spare tables that no rule wrote, the
       specification's timing table still gave release 1.2's ``rst_n``
       budget, and the metal-only procedure called for antenna repair, which
       adds diodes and fails ``base_layers``.
     - minor
     - make writes the tables into ``doc/`` from the final DEFs, the timing
       table gives revision B's budgets, and the procedure uses the spare
       diodes by hand.
     - the documents of this revision
   * - 45
     - With the spares the partition's starting utilization is 53.97%,
       within 0.03 points of the band's edge, because the new synthesis is
       4,113 um2 larger than 1.1's.
     - minor
     - The figure and its cause are stated in the specification. If a later
       synthesis leaves the band, the partition grows by whole rows within
       its die-area goal (two rows at most) and the top follows.
     - the partition's floorplan check
   * - 46
     - POS_REF advanced only at accepted samples, so it counted samples, not
       time. With POS_STEP 442, GP 4080 and LOOP_K 5578 and a stage moving
       with zero error, one cut-short frame left every beam's delay at 205
       pixels instead of 200 for good, and a 2 us position reset at 311. The
       hub cannot mend it by writing POS_REF, since it cannot tell which
       sample its write meets.
     - serious
     - The capture counts ``pos_clk`` cycles on a counter that only the
       core reset clears, each sample carries its time stamp, and the
       predictor advances the reference by a quarter of POS_STEP for every
       cycle since the last sample taken (run P1). The first sample after a
       core reset or a POS_REF write is the anchor.
     - run ``pos_reset`` with ``lost_sample`` (a cut-short frame, a 2 us
       position reset and gaps of 330 and 693 periods, each checked against
       a whole delay of 200 pixels), which fails on the previous RTL
   * - 47
     - Nothing timed the race between the sample gate and the toggle's
       clear. The SDC's bound on ``pos_rst_n`` ends at the first reset pins,
       OpenSTA does not time through clear arcs, and the top's ECO had put
       ten delay cells for the shift mode's removal in series on the gate's
       functional leg (about 8 ns at the slow corner against about 2 ns for
       the toggle's leg).
     - serious
     - Flat timing times both legs through the clear arcs at both corners
       and grades and fails unless the gate's leg arrives a setup time and
       1.0 ns before one core period after the toggle's leg. The ECO's delay
       for the gate register goes on the scan side of the gate that drives
       its D, off the functional leg.
     - ``flat_timing`` and ``flat_timing_125`` in ``make signoff`` (T13:
       +3.858 ns at 8.0 ns and +4.368 ns at 8.51 ns, slow corner, after the
       margin; seen to fail with the margin raised to 7 ns)
   * - 48
     - CI ran signoff's mutants for ``bpc_top`` alone, while the README and
       row 35 said both levels ran them.
     - minor
     - ``make ci`` runs the mutants of both levels.
     - CI
   * - 49
     - After a core reset the time counter stands at 0 until its
       synchronizer releases. A sample captured at ``pos_clk`` edge 1 or 2
       and the next one four edges later carried stamps less than a period
       apart, so the second got an advance of nearly the whole count and
       ERR stayed at -32768 (50 of 180 reset timings in the model).
     - serious
     - Each stamp carries a valid bit, 0 while the counter stands, and a
       sample with an invalid stamp leaves TRACKED at 0, so the next sample
       is an anchor too.
     - run ``pos_reset`` with ``lost_sample`` (a core reset whose first
       sample is stamped before the counter runs)
   * - 50
     - Rounding each stamp to whole sample periods left up to three
       quarters of POS_STEP for good when frames restart off the
       receiver's four-cycle grid after an early ``pos_in_first`` (+-222
       with POS_STEP 444 and a two-cycle shift).
     - serious
     - The advance counts ``pos_clk`` cycles, and POS_REF keeps two fraction
       bits, so a shift of any number of cycles is followed exactly.
     - run ``pos_reset`` with ``lost_sample`` (frames restarted two cycles
       early)
   * - 51
     - The cases whose streams send a sample every 5 to 15 cycles and move
       POS_STEP per sample no longer described a locked loop under the new
       meaning of POS_STEP, and ``workload_125`` gives the 125 MHz grade's
       power activity.
     - minor
     - ``workload``, ``workload_125`` and ``pos_reset`` write POS_STEP as
       their streams' motion per sample period (10 and 3). Their positions
       are locked and unchanged.
     - runs ``workload`` and ``pos_reset``, sign-off ``power``
   * - 52
     - The SDC and the specification named a flat timing check of the sample
       gate's race that was not yet in the tree, the aliasing limit was off
       by one, and the run record was cited before it was committed.
     - minor
     - The race check lands with the layout that it judged (row 47), the
       limit reads more than 4,099 cycles, and run P1 is recorded.
     - the documents of this change
   * - 53
     - The ``pos_clk`` time count was 12 bits wide. A position reset alone
       of 4,115 cycles, or a receiver silent for 4,100 cycles or more,
       while ``pos_clk`` runs left the reference POS_STEP * 1,024 counts
       short for every 4,096 cycles, and every beam's whole delay at 501
       pixels instead of 200 for good (POS_STEP 533, GP 3280). The hub
       cannot tell that such a gap happened.
     - serious
     - The count is 34 bits wide, the reference's own modulus, so the
       advance is exact for a gap of any length while ``pos_clk`` runs. The
       predictor adds POS_STEP * C and a registered base POS_STEP *
       -(C_LAST + 4) in one adder tree to meet the cycle (run P2). Only a
       stop of ``pos_clk`` stays a limit.
     - runs ``core_reset`` with ``long_gap`` (a position reset of 4,450
       cycles and a silence of 4,756, each checked against a whole delay of
       200 pixels), which fail on the previous RTL
   * - 54
     - No case could see the new mechanism. A base that ignored a POS_STEP
       write at s-1 and a count cut to 13 bits both passed every case, and
       signoff's mutant in the Booth digit of stamp bits 31:29 survived,
       since no case lasts 2^29 cycles.
     - minor
     - The case ``long_silence`` writes POS_STEP at s-3 to s+1 of samples
       with an advance and leaves a silence of 8,300 cycles. A unit
       testbench of the predictor drives stamps over all 34 bits and writes
       at every edge from s-4 to s+3. The bits that no case can reach stay
       listed as survivors.
     - runs ``position`` with ``long_silence`` and ``core_reset`` with
       ``long_gap`` (run P2); ``tests/run_predictor_tb.sh`` in CI
   * - 55
     - The specification still called the advance a 12-bit cycle count, the
       README's size row and the integration notes' scan figures were
       release 2.0's (the ``pos_clk`` chain grows to 140 flops), and the
       interface gave C_LAST a reset value that the RTL does not hold.
     - minor
     - The documents state the 34-bit count and the release's chains, and
       the interface says that C_LAST is not used until a sample sets it,
       since TRACKED is 0 until then.
     - the documents of this change
   * - 56
     - The specification and a comment of the predictor said that C_LAST
       settles at least ten edges before the next sample's stamp is used.
       With a sample that takes the synchronizer's extra cycle followed by
       one that does not, at 117.5 MHz, the next edge s' is s+10, so the
       stamp is used nine edges later, and the base reads C_LAST at s'-1.
       The comment on 5 * INC gave eleven edges between samples.
     - minor
     - The specification and the comments give the spacing of ten edges
       and the base's read at s'-1, which leaves seven edges to spare.
     - ``tests/run_predictor_tb.sh`` (samples 10 to 12 edges apart)
   * - 57
     - Run T17's record chose the late register's delay from a bound of
       0.5 ns on every register, which sign-off applies only to port
       registers in functional mode (1.2 ns on every register in shift
       mode), and it gave no routed offset, which reached 0.332 ns on
       average and 0.387 ns at most at the slow corner.
     - minor
     - The record states both bounds and the routed offset.
     - sign-off ``clocks`` of ``bpc_top`` and ``bpc_top_125``
   * - 58
     - Run T17's record said that flat timing passes at both grades while
       the 8.0 ns shift-mode run had not been made on T17.
     - minor
     - The shift-mode run at 8.0 ns was made on T17 and is in the record.
     - ``make signoff`` step ``flat_timing_shift_125``
   * - 59
     - Run T17's record named ``rs`` among the loads of the advance
       register. ``rs`` does not read it, but ``pos_ref_quarters`` does, with
       +0.686 ns at 8.0 ns on its worst path.
     - minor
     - The record names ``err``, ``dif`` and ``pos_ref_quarters``.
     - the run record
   * - 60
     - The top's ECO put wire buffers on two partition outputs
       (``u_quad0/scan_out``) after the diode stage, so their gates had no
       diode. The kit's antenna rule on the top's GDS, with the partition's
       metal and gates and with a driver counted only from the metal that
       joins the gate, read 233 on Metal3 against 200 for both. The router's
       check sees neither the partition's nor an SRAM's own metal, and an
       SRAM's own wire takes up to 41% of the limit.
     - serious
     - Every SRAM input, every partition input and every gate that a
       partition output drives has a diode within 50 um, added by the diode
       stage after global route and again by each ECO round for the cells it
       adds, and checked after every reroute. The partition's side-edge
       inputs, beside which the top has no rows, carry their diodes inside
       the partition. Both levels' GDS are checked against the rule.
     - ``make signoff`` steps ``antenna_bpc_quad`` and ``antenna_bpc_top``
       (``scripts/antenna_gds.sh``, ``tests/test_antenna_gds.sh``), and
       FLW-0326 in the flow
