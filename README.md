# Jessamine-BPC

Jessamine-BPC is the beam-position corrector of a 16-beam modulator ASIC for a
mask writer. It delays each beam's pixel stream by a programmable whole and
fractional number of pixels, so that the written edge lands where the stage
actually is. Pixels for sixteen beams come in and go out as one 128-bit word
per cycle of the 117.5 MHz core clock, and stage position arrives as 16-bit
words on an asynchronous 40 MHz clock. The top (`bpc_top`) holds the packet
front end, position capture, predictor and sixteen phase accumulators, and
four copies of the partition `bpc_quad` each hold two row buffers, a
coefficient table, a delay table and four polyphase interpolators. The block
is built for IHP SG13G2 with a yield-restricted cell list.

![bpc_top of release 2.2 after routing (runs T15c and T16), cells coloured by unit and spare cells marked: the north strip with the predictor and accumulator groups, four partitions with their interpolators, fetch and row buffers, the south strip with the front end](runs/bpc_top_route.png)

![bpc_quad of revision B after routing (runs C13 and C14), with its spare groups marked](runs/bpc_quad_route.png)

## Status

Release 2.2 widens the top's `pos_clk` time count from 12 to 34 bits, the
reference position's own modulus, so a gap of any length while `pos_clk`
runs (a long position reset alone, or a receiver that sends nothing) no
longer leaves every beam's delay wrong for good, as gaps of more than 4,099
cycles did in release 2.1 (run P2, `runs/p2_long_gap.rst`; doc/interface.rst,
Position samples). The advance is a product of POS_STEP and the stamp plus a
registered base, which meets the cycle that a 34-bit difference would not.
The partition is unchanged. New bench cases (`long_gap`, `long_silence`) and
a unit testbench of the predictor (`make predictor-test`) fail on the
release 2.1 RTL and on faulty copies.

Release 2.2 is built and signed off from commit c5e37b2. One `make
signoff` from a clean checkout of that commit, with an empty `build/`, gave
**SIGNOFF PASS** for `bpc_quad`, `bpc_quad_125`, `bpc_top` and
`bpc_top_125`, and every project check passed, flat timing included (24
steps, exit status 0, 5 h 30 min on 15 cores; runs C15 and T16,
`runs/c15_t16_release.rst`). Its partition is release 2.0's, byte for byte,
and its top is the layout of the working build T15c
(`runs/t15_top_layout.rst`), with 0.463 ns of room on `phase_in` (release
2.1: 0.082 ns; 2.0: 0.364 ns). Its hand-off set is `build/handoff` (`make
handoff`), with the manifests `runs/c15_handoff_manifest.txt` and
`runs/t16_handoff_manifest.txt`. Flat setup at 8.0 ns is +0.048 ns, which
passes flat timing but misses the project's own target of +0.10 ns
(release 2.0: +0.151 ns); the miss stands in `signoff/pending`.

Main's flow has changed since release 2.2 for that miss (run T17,
`runs/t17_late_capture.rst`): the top's clock tree stage clocks the
advance register 0.25 ns after the mean of the top's flops, and the top's
ECO sizes gates whenever setup after its reroute is under 0.15 ns. On a
working build from T15's placement, flat setup is +0.151 ns at 8.0 ns and
+0.661 ns at 8.51 ns, release 2.0's figures, and every signoff check of
`bpc_top_125` passes but `levels` and `record`, which a working build
cannot pass.

A clean-checkout build of main at commit b4e022c broke the kit's antenna
rule on the top's GDS at two nets, 233 against 200 on Metal3. The top's ECO
had put wire buffers on two partition outputs after the diode stage, and
the router's check, which sees a hardened block only through its LEF,
could not see the fault. Main's flow now gives every SRAM input, every
partition input and every gate that a partition output drives a diode
within 50 um, at every stage that adds cells, and stops when one is
missing. `make signoff` checks both levels' GDS against the rule with a
driver or diode counted only from the metal that joins it to the gate
(`scripts/antenna_gds.sh`). Release 2.2's layouts have not been checked
against that rule. On the working build C16 (`runs/c16_t18_antennas.rst`)
the partition has no gate over the rule, and `signoff` passes at both
grades but for `record`. The top built on it from synthesis (T18) stopped
at global route, 0.100 ns short at 8.0 ns on the advance's base row. With
that row clocked late like its consumer (T19, `runs/t19_c18_diodes.rst`)
global route reads +0.038 ns. The top keeps no rows beside a partition, so
the partition now gives the scan inputs on its west edge diodes of its own
(C18), which the top reads from its abstract. The top built on C18 (T20)
is routed to GDS with a diode within 50 um of every partition pin and of
every gate that a partition output drives. The rule on its GDS finds two
gates at 200.5 against 200 on one net of the top's own logic in the north
strip, which the flow does not yet mend, and the census finds a `buf_16`
left by the partition's ECO driving only a diode, which the flow now
removes (C19). No clean-checkout `make signoff` of main's flow has run yet, so
the release and its hand-off set remain release 2.2's.

Release 2.1 (runs C14 and T13) was not signed off: flat timing left 0.082
ns of room on `phase_in`, and its time count aliased after 4,096 cycles.

Release 2.0 (revision B) is built and signed off from commit f63b450. One
`make signoff` from a clean checkout of that commit, with an empty `build/`,
gave **SIGNOFF PASS** for `bpc_quad`, `bpc_quad_125`, `bpc_top` and
`bpc_top_125`, and every project check passed (24 steps, exit status
0, 3 h 42 min on 15 cores; runs C13 and T12, `runs/c13_t12_release.rst`).
Revision B takes `BEAM_OFF`, a register in each partition that switches
single beams off (doc/interface.rst, Table writes), into the RTL, model,
test cases and testbench, where release 1.2 carried it as a functional ECO.
It adds spare cells at both levels, keeps release 1.2's outline, pins and
pin order, signs off on the kit's own Liberty and restores the margins
across the partition boundary. Its position reference has the fault that
release 2.1 mends.

Release 1.2 came from commit 691a5c4 (runs C11, T10 and E6,
`runs/c11_t10_e6_release.rst`), release 1.1 from cdfa00e (runs C10 and T9),
which added the 125 MHz grade, and release 1.0 from 5bd7072, signed off at
117.5 MHz alone. Releases 1.0 to 1.2 are rebuilt from their own commits.
They were signed off against the testbench of their time, which has no
`beam_off` case, so their sign-off fails `lock` on the present bench.

Closed on main:

- specification, interface, integration notes, release notes and the design
  review table (`doc/`), with every finding of the reviews, revision B's
  included, covered by a bench run, a script or a sign-off check
- cycle-exact reference model and a self-checking testbench that compares
  every output bit in every cycle, with the `beam_off` case in the run of
  `loop_gain`, the `lost_sample` case (lost samples, a core reset, frames
  off the receiver's grid, each checked against the delay that the stage
  calls for) in the run of `pos_reset`, `long_gap` (a position reset and a
  silence of more than 4,096 cycles) in the run of `core_reset` and
  `long_silence` (a silence of 8,300 cycles and POS_STEP writes around a
  sample) in the run of `position`; a unit testbench of the predictor for
  the bits of the time count that no case reaches; `signoff` passes lock,
  bench, mutants and coverage at both levels in CI
- RTL at TAPS 3; frozen at 89dca3f, with three changes for reports of runs
  C4, C5 and G1, the `BEAM_OFF` register and the position reference of
  releases 2.1 and 2.2 (specification, section RTL freeze)
- spare cells at both levels from each level's plan, placed and fixed by a
  flow stage and held to the plan by `scripts/check_spares.py`, with the
  integration notes' tables and a metal-only procedure
- both levels from synthesis to GDS on release 1.2's outline, compared pin
  by pin with its record; `make signoff` and `make handoff` run from a clean
  checkout
- flat timing at both grades with at least +0.05 ns of hold and 0.15 ns of
  room over the top's side at every partition pin group (release 2.2,
  T16: +0.079 ns, least room 0.296 ns, `phase_in` 0.463 ns); at least
  +0.10 ns of setup at 8.0 ns in releases 2.0 and 2.1 (C13 and T12, C14 and
  T13: +0.151 ns), but not in release 2.2 nor in main's latest working
  build (open, below)
- the race between the sample gate and the toggle's clear, timed through the
  clear arcs by flat timing at both corners and grades, with the top's
  shift-mode reset delay off the gate's functional leg (T13; +3.817 ns at
  8.0 ns in T16)
- the flat-versus-partition gap traced to the Liberty revision (run F2) and
  removed; the reset's recovery into the partitions has +0.889 ns flat at
  8.0 ns in release 2.0 (+0.056 ns in 1.2)
- the project's checks, each with a test that fails on bad inputs, in CI
- layout pictures coloured by unit, with the spares marked
  (`runs/*_route.png`, release 2.2's top and C13's partition)

Open:

- the antenna rule on the top's GDS: two gates at 200.5 against 200
  (cumulative up to Metal3) on one net of the top's own logic in run T20.
  The flow would have to read the rule's findings back and put a diode
  beside each gate before the last reroute, which has not been written
- the census of T20's netlists: a `buf_16` crossing buffer in the
  partition that the ECO left driving only a diode. The flow removes it
  since commit d7b4348, and the partition rebuilt with it (C19) passes the
  census and the antenna rule, but no top has been built on it
- a `make signoff` from a clean checkout of main
- the antenna rule on the GDS for release 2.2's layouts, which were not
  checked against it
- flat setup at 8.0 ns: +0.048 ns in release 2.2 against the project's
  target of +0.10 ns, on the top's advance path (`sample_time` to
  `reference_advance`), after four ECO attempts (runs T15 to T15d,
  `signoff/pending`). Main's flow met it on the working build T17 (+0.151
  ns). Its latest working build T20 clears the top's advance path by
  0.213 ns, and reads +0.069 ns on a path inside the partition C18, 0.045
  ns below C16's
- mutant survivors in signoff: 93 in the partition and 14, 18 and 98 at the
  top. Each was traced to no change at any output in functional use and is
  caught by the project's internal checks (runs M2, M3 and M4), which
  signoff cannot count. Survivor 36 at the top, in the advance's Booth digit
  for stamp bits 31:29, is out of every case's reach and is caught by the
  predictor's unit testbench (run P2, `runs/misses.rst`)
- signoff checks neither DRC and LVS inside the kit's SRAMs nor the density
  rules, and its power leaves out glitch power

## Targets and results

Release 2.2's figures come from the clean-checkout build of runs C15 and
T16 (commit c5e37b2). The partition's figures equal C13's and C14's, and
the top's T15c's:

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz, slow corner with OCV | 8.51 ns | `bpc_quad` setup +0.618 ns slow, +2.127 typ, +2.884 fast; hold +0.236 / +0.139 / +0.068 ns. `bpc_top` setup +0.558 / +3.175 / +3.765 ns; hold +0.145 / +0.105 / +0.079 ns (signoff, TNS 0). Flat across both levels: setup +0.558 ns slow; hold +0.145 / +0.079 ns | C15, T16 |
| Core clock, 125 MHz grade | 8.0 ns | `bpc_quad_125` setup +0.108 ns slow; `bpc_top_125` setup +0.048 / +2.665 / +3.255 ns (signoff, TNS 0). Flat: setup **+0.048 ns** slow (project target at least +0.10, missed); hold +0.145 / +0.079 ns (target at least +0.05) | C15, T16 |
| Room over the top's side, every partition pin group | at least 0.15 ns | least 0.296 ns (`scan_out`); `phase_in` 0.463 ns (T13: 0.082, T12: 0.364); every minimum at or below both corners' earliest side | T16 flat |
| Sample gate before the toggle's clear | a setup time and 1.0 ns within one core period | +3.817 ns at 8.0 ns (slow), +5.644 ns (fast) | T16 flat |
| Lost position sample, long gap | no lasting error | whole delay back at 200 pixels within four samples after a cut-short frame, a 2 us position reset, gaps of 330 and 693 periods, frames off the grid, a core reset, a position reset of 4,450 cycles and silences of 4,756 and 8,300 cycles | bench `lost_sample`, `long_gap`, `long_silence` |
| Shift mode | 40 ns | `bpc_top` setup +7.360 ns, hold +0.051 ns fast | T16 |
| Pixels per cycle, latency, position to coefficients | 16, at most 20, within 17 | 16 at both grades, 17 for every beam, 16 in simulation and 17 with a missed synchronizer cycle | signoff bench |
| Size | about 85,000 placed cells | 25,867 per partition and 41,529 at the top, 144,997 in all | C15, T16 |
| Cells outside the approved list | zero | zero in both final netlists, with and without supplies, and in both GDS | C15, T16 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.27%, `bpc_top` 2.83% | C15, T16 |
| Static IR drop | 1.5% per level | `bpc_quad` as release 2.0; `bpc_top` 0.095% VDD, 0.088% VSS at 117.5 MHz and 0.100% at 125 MHz | T16 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass, LVS clean, antenna 0 at both levels in signoff's router check; the kit's rule on the GDS with a driver counted only from the metal that joins it was not run | C15, T16 |
| Power, slow corner | | `bpc_quad` 35.42 mW at 8.51 ns and 37.57 mW at 8.0 ns; `bpc_top` 160.37 mW and 170.05 mW with its partitions | C15, T16 |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks, from a clean checkout | `SIGNOFF PASS` for all four configurations; every project check passes | C15, T16 |

Main's flow with the diodes at the hardened blocks, on the working build of
run C18 with the flow of commit 51a915e (partition only, from C16's global
route, which a build of that commit from synthesis reproduces; not signed
off):

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz and 125 MHz | 8.51 and 8.0 ns | `bpc_quad` setup +0.579 / +2.527 / +3.135 ns; `bpc_quad_125` +0.069 ns slow; hold +0.190 / +0.121 / +0.058 ns (signoff) | C18 |
| Antenna | clean | signoff's router check 0 nets; the kit's rule on the GDS, macros included, with a driver or diode counted only from the metal that joins the gate: 0 gates over a limit | C18 |
| Slew, capacitance, DRC, LVS | none over, clean | none over; DRC pass, LVS clean | C18 |
| IR drop, power | 1.5% per level | 0.495% VDD, 0.262% VSS at 117.5 MHz, 0.526% / 0.279% at 125 MHz; 35.52 and 37.68 mW | C18 |
| Size | | 27,043 placed cells, 1,059 of them diodes at the SRAM inputs and the scan inputs | C18 |
| Sign-off | `SIGNOFF PASS` | every check of `bpc_quad` and `bpc_quad_125` passes but `record`, which finds the wire length 2.8% over release 2.2's | C18 |

Main's flow on the working build of run T20 (top from synthesis with the
flow of commit 51a915e, on C18's partition; not signed off). T17's figures,
on T15's placement and C14's partition, are in `runs/t17_late_capture.rst`:

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz | 8.51 ns | `bpc_top` setup +0.723 / +3.213 / +3.792 ns; hold +0.214 / +0.120 / +0.075 ns (signoff). Flat: setup +0.579 ns (inside the partition), hold +0.184 / +0.058 ns | T20 |
| Core clock, 125 MHz grade | 8.0 ns | `bpc_top_125` setup +0.213 ns slow on the base row (signoff, every check passes but `levels` and `record`). Flat: setup **+0.069 ns** on C18's interpolator path (target at least +0.10, missed) | T20 |
| Room over the top's side | at least 0.15 ns | least 0.177 ns (minimum of `pix_in_*`); `phase_in` 0.437 ns | T20 flat |
| Shift mode | 40 ns | flat setup +7.403 ns (+6.893 ns with the 8.0 ns SDC), hold +0.023 ns fast | T20 |
| Antenna | clean | signoff's router check 0 nets; the kit's rule on the GDS with a driver or diode counted only from the metal that joins the gate: **2 gates at 200.5 against 200**, on one net of the top's own logic | T20 |
| Cells outside the approved list | zero | **one `buf_16` per partition copy on a net with only a diode** (census), removed by the flow since commit d7b4348 | T20 census |
| Hold buffers, IR drop, power | | 2.88%; 0.095% / 0.094% at 117.5 MHz, 0.100% / 0.100% at 125 MHz; 161.07 and 170.80 mW | T20 |

Release 2.0's figures come from the clean-checkout build of runs C13 and
T12 (commit f63b450), on the kit's Liberty:

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz, slow corner with OCV | 8.51 ns | `bpc_quad` setup +0.618 ns slow, +2.127 typ, +2.884 fast; hold +0.236 / +0.139 / +0.068 ns. `bpc_top` setup +0.752 / +3.131 / +3.762 ns; hold +0.185 / +0.123 / +0.070 ns (signoff, TNS 0). Flat across both levels: setup +0.661 ns slow; hold +0.185 / +0.070 ns | C13, T12 |
| Core clock, 125 MHz grade | 8.0 ns | `bpc_quad_125` setup +0.108 ns slow, +1.617 typ, +2.374 fast; `bpc_top_125` setup +0.242 / +2.621 / +3.252 ns (signoff, TNS 0). Flat: setup +0.151 ns slow (target at least +0.10); hold +0.185 / +0.070 ns (target at least +0.05) | C13, T12 |
| Position clock | 25 ns | met (`bpc_top` and `bpc_top_125` signoff, func) | T12 |
| Room over the top's side, every partition pin group | at least 0.15 ns | least 0.339 ns (`scan_out`); `phase_in` 0.364, `stripe_seg` 0.927, `rst_n` 0.558 ns; every minimum at or below both corners' earliest side | C13, T12 flat |
| Shift mode | 40 ns | `bpc_quad` setup +27.80 ns, `bpc_top` +7.496 ns; hold +0.068 / +0.070 ns; flat setup +7.496 ns (+6.986 ns with the 8.0 ns SDC) | C13, T12 |
| Pixels per cycle | 16 | 16 at both grades | signoff bench, `workload`, `workload_125` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | signoff bench, `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Spare cells | E5's change twice per partition, once at the top | 134 spares in 9 groups per partition, 142 in 6 groups at the top, checked against the plan | C13, T12 spare check |
| Partition utilization at start | 52 +- 2% | 53.97% with spares, 53.64% without | C13 floorplan check |
| Outline and pins | as in release 1.2 | equal to 1.2's record at both levels (291 and 337 pins); top 3,623.04 x 1,810.62 um, partition 869.76 x 1,175.58 um | C13, T12 |
| Channels between partitions | at most 30 um | 28.80 um | T12 layout check |
| Size | about 85,000 placed cells | 25,867 per partition and 30,872 at the top, 134,340 in all (signoff's `placed_cells`) | C13, T12 |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both final netlists, with and without supplies, and in both GDS | C13, T12 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.27%, `bpc_top` 2.82% | C13, T12 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.290% VDD, 0.295% VSS at 117.5 MHz and 0.307% / 0.313% at 125 MHz; `bpc_top` 0.096% / 0.104% and 0.102% / 0.110% | C13, T12 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass, LVS clean, antenna 0 at both levels | C13, T12 |
| Power, slow corner | | `bpc_quad` 35.40 mW at 8.51 ns and 37.58 mW at 8.0 ns; `bpc_top` 158.75 mW and 168.45 mW with its partitions | C13, T12 |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks | `SIGNOFF PASS` for all four configurations; every project check passes | C13, T12 |

Release 1.2's figures (commit 691a5c4), from the clean-checkout build of
runs C11, T10 and E6. The ECO'd levels' figures come from E6 and those of
the layouts that the ECO leaves as they are from C11 and T10, which equal
release 1.1's (C10, T9). Release 1.1's own figures are in the release notes.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz, slow corner with OCV | 8.51 ns | `bpc_quad_beam_off` setup +0.672 ns slow, +2.414 typ, +3.051 fast; hold +0.180 / +0.138 / +0.092 ns. `bpc_top_beam_off` setup +0.955 / +2.828 / +3.543 ns; hold +0.274 / +0.156 / +0.079 ns (signoff, TNS 0). Flat across both levels: setup +0.566 ns slow; hold +0.140 / +0.057 ns | E6 |
| Core clock, 125 MHz grade | 8.0 ns | `bpc_quad_125_beam_off` setup +0.162 ns slow, +1.904 typ, +2.541 fast; hold +0.092 ns fast. `bpc_top_125_beam_off` setup +0.445 / +2.319 / +3.033 ns; hold +0.079 ns fast (signoff, TNS 0). Flat across both levels: setup +0.056 ns slow; hold +0.140 / +0.057 ns | E6 |
| Position clock | 25 ns | met (`bpc_top_beam_off` and `bpc_top_125_beam_off` signoff, func) | E6 |
| Shift mode | 40 ns | `bpc_quad_beam_off` setup +27.48 ns, hold +0.092 ns; `bpc_top_beam_off` setup +7.698 ns, hold +0.079 ns; flat setup +7.695 ns (+7.185 ns with the 8.0 ns SDC), hold +0.057 ns | E6 |
| Pixels per cycle | 16 | 16 at both grades | signoff bench, `workload`, `workload_125` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | signoff bench, `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 25,159 per partition and 30,579 at the top, 131,215 in all (signoff's `placed_cells`, which counts the placed cells of a level's layout without fill, decap and tap cells, and at the top leaves out the cells inside the partitions). Why the plan's size was corrected is given in the specification, section Size | E6 |
| Partition utilization at start | 52% | 52.9% | C11 floorplan check |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um (2.001:1, 6,559,949 um2 of 6,600,000); partition 869.76 x 1,175.58 um (1,022,472 um2 of 1,030,000) | C11, T10 |
| Channels between partitions | at most 30 um | 28.80 um | E6 layout check |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both ECO'd levels' final netlists, with and without supplies, and in both GDS | E6 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad_beam_off` 3.00%, `bpc_top` 3.05% | E6, T10 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad_beam_off` 0.288% VDD, 0.172% VSS at 117.5 MHz and 0.306% / 0.183% at 125 MHz; `bpc_top_beam_off` 0.096% / 0.109% and 0.103% / 0.116% | E6 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass, LVS clean, antenna 0 at both levels | E6 |
| Power, slow corner | | `bpc_quad_beam_off` 35.21 mW at 8.51 ns and 37.38 mW at 8.0 ns in the workload; `bpc_top_beam_off` 158.1 mW and 167.7 mW with its partitions | E6 |
| ECO, frozen layouts | no start cell moved or removed; cells added at most 60 in the partition, 0 at the top | partition 39 added, 0 removed, 0 moved, 6 resized in place, 201 nets rerouted; top 0 in every figure | E6 `frozen` |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks | `SIGNOFF PASS` for all eight configurations; every project check passes | C11, T10, E6 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, packets, registers, timing), design review table, integration notes, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model |
| `tb/`, `tests/` | testbench, generated test cases, test scripts, deliberate faults |
| `lib/`, `scripts/` | approved cell list, restricted-library builder, cell census, floorplan checks |
| `constraints/` | SDC per level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | runs table, run records, layout pictures and report excerpts |
| `eco/` | release 1.2's functional ECO `beam_off` as it ran at commit 691a5c4: make rules, patches, ECO script, and the sign-off configurations and test that the commit keeps in `signoff/` and `tests/`; outside main's build and CI, since revision B carries `BEAM_OFF` in its base layers |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` (default
`/opt/pdk`). Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Test

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It builds the restricted library and tests it and the census, runs `signoff`
on the function checks (lock, design, bench, mutants, coverage), takes `bpc_quad`
through placement and scan stitching with its spare cells and the flow's own
checks, runs the floorplan check, the spare-cell check and the comparison of
outline and pins with release 1.2, the top's synthesis, floorplan check and
outline comparison, runs `signoff --early` on both levels at both grades,
counts both synthesized netlists against the approved list, checks the reset
synchronizers' use, runs the predictor's unit testbench, tests each project
check on good and bad inputs, and ends with every bench run on the RTL
outside `signoff`.

Other targets: `make bench` (all bench runs on the RTL), `make
predictor-test` (the predictor's unit testbench), `make cases`
(regenerate the test cases from the model), `make quad-place`, `make
top-place`, `make top-final` (both levels to GDS), `make handoff` (both
levels' hand-off sets with a checksum manifest), `make layout-checks` and
`make census-final` (the project's checks on the routed levels), `make
power-sources` (the top's feed points from its final DEF), and `make signoff`
(both levels from the checkout to GDS, `signoff` at both levels and both
grades, and every project check, with each step's verdict in
`build/signoff/summary.txt`; release 2.2's run took 5 h 30 min on 15
cores, release 2.0's 3 h 42 min).
