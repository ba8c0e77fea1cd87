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

![bpc_top after routing, cells coloured by unit: the north strip with the predictor and accumulator groups, four partitions with their interpolators, fetch and row buffers, the south strip with the front end](runs/bpc_top_route.png)

## Status

Release 1.0 (commit 5bd7072) is signed off at 117.5 MHz. The commits after
93d9733 work on a 125 MHz grade (8.0 ns) on the same layout, and **no build
of them is signed off yet, at either grade**. The figures in the table below
are still release 1.0's, apart from the 125 MHz row.

- Timed at 8.0 ns, the 1.0 layout missed setup by up to 0.404 ns in flat
  timing, in ten classes of paths (run G1, `runs/g1_grade_timing.rst`).
- The flow now builds both levels for 8.0 ns, the phase multiplexer takes
  its selects from a copy of the beam slots in the phase band (the one RTL
  change, with no cycle changed), and the partition's configuration inputs
  have a 3.0 ns budget. `make signoff` judges each level at both grades
  (`bpc_quad_125` and `bpc_top_125` beside `bpc_quad` and `bpc_top`) and runs
  flat timing at 8.51 and 8.0 ns.
- A clean-checkout `make signoff` of 6ece9ca (runs C7 and T7,
  `runs/c7_t7_grade.rst`) built the partition and stopped at the top's check
  before detailed routing. The faults it and the working builds after it
  found are fixed in the flow (`runs/c7_t7_grade.rst`,
  `runs/c9_t8_closure.rst`): port buffers held at their pins, ECO cells kept
  in their fence and on their driver's side of the coefficient table, clock
  slew mended again on the first ECO round's extraction, and the shared
  increment run as a trunk to one buffer per accumulator group.
- On working builds with those fixes, signoff's slack, electrical and clock
  checks pass at both grades: the partition C9f (setup +0.205 ns at 8.0 ns,
  +0.715 ns at 8.51 ns, hold +0.092 ns) and the top T8b on C8's partition
  views (setup +0.447 ns at 8.0 ns, +0.957 ns at 8.51 ns, hold +0.052 ns).
  The other checks and flat timing were not run on them. A clean-checkout
  `make signoff` of 555eab4 is the sign-off run for both grades.

Release 1.0: one `make signoff` from a clean checkout of commit
5bd7072 (runs C6 and T6, `runs/c6_t6_release.rst`) built both levels to GDS
and gave **SIGNOFF PASS** for `bpc_quad` (29 checks) and for `bpc_top` with
its four partitions (31 checks, `levels` included). Every project check on
the final databases passed: scan shift through every chain, four-state
simulation, flat timing across the hierarchy, census of every netlist and GDS,
hold-buffer share, the top's layout and the partition's floorplan, and
`signoff/pending` was empty. That commit is release 1.0
(`doc/release_notes.rst`), and `make handoff` built its hand-off sets.

The run's own exit status was 2, because the rule of `make signoff` that
reads each level's verdict wanted a last line of bare `SIGNOFF PASS`, where
signoff 1.6d prints the level's name and counts after it. Both logs read
`SIGNOFF PASS`. The rule is corrected in d7c7fa9. With it, `make signoff`
run again on that build (commit 28063f5, nothing rebuilt) passed all 14
steps and exited 0.

Closed:

- specification, interface, integration notes, release notes and the design
  review table (`doc/`), with every serious finding of three reviews covered
  by a bench run, a script or a sign-off check
- cycle-exact reference model and a self-checking testbench that compares
  every output bit in every cycle; `signoff` passes bench, mutants and
  coverage at both levels, in CI
- RTL at TAPS 3; frozen at 89dca3f, with two changes since for reports of
  runs C4 and C5 (specification, section RTL freeze)
- the restricted library, the census, the reset-gate check, the floorplan
  checks of both levels, the views check and the layout checks, each with a
  test that fails on bad inputs, in CI
- both levels from synthesis to GDS, with the partition's three ECO rounds
  (`flow/bpc_quad/eco.tcl`) and the top's (`flow/bpc_top/eco.tcl`) routing
  only the nets they change; `make signoff` and `make handoff` run from a
  clean checkout
- layout pictures coloured by unit (`runs/*.png`, the routed ones from C6
  and T6)

Open:

- the 125 MHz grade, and the sign-off of the current commits at 117.5 MHz,
  until a full `make signoff` from a clean checkout passes (`signoff/pending`,
  `runs/c9_t8_closure.rst`)
- four mutant survivors in signoff (93, 13, 17 and 98), each traced to no
  change at any output in functional use; the project's bench catches each
  with an internal check (run M2), which signoff cannot count
  (`runs/misses.rst`)

## Targets and results

Figures come from runs C6 (`bpc_quad`) and T6 (`bpc_top`), the clean-checkout
build of commit 5bd7072 (release 1.0, at 117.5 MHz); each names its run. The
125 MHz row gives what has been measured so far, on other builds, as its run
column says.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` setup +0.237 ns slow, +1.890 typ, +2.777 fast; hold +0.290 / +0.174 / +0.100 ns. `bpc_top` setup +0.308 / +3.180 / +3.768 ns; hold +0.107 / +0.082 / +0.065 ns (signoff, TNS 0). Flat across both levels: setup +0.106 ns slow, +3.730 fast; hold +0.111 / +0.042 ns; recovery into the partitions +0.207 ns | C6, T6 |
| Core clock, 125 MHz grade | 8.0 ns | not signed off. Release 1.0's layout: flat setup -0.404 ns (G1). Working builds, signoff's slack, electrical and clock checks alone: partition setup +0.205 ns, hold +0.092 ns fast (C9f); top on C8's views setup +0.447 ns, hold +0.052 ns fast (T8b) | G1, C9f, T8b |
| Position clock | 25 ns | met (`bpc_top` signoff, func) | T6 |
| Shift mode | 40 ns | `bpc_quad` setup +27.29 ns, hold +0.100 ns; `bpc_top` setup +7.569 ns, hold +0.065 ns; flat across both levels setup +7.566 ns, hold +0.042 ns | C6, T6 |
| Pixels per cycle | 16 | 16 | signoff bench, `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | signoff bench, `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 24,846 per partition and 30,862 at the top, 130,246 in all (signoff's `placed_cells`, which counts the placed cells of a level's layout without fill, decap and tap cells, and at the top leaves out the cells inside the partitions). Why the plan's size was corrected is given in the specification, section Size | C6, T6 |
| Partition utilization at start | 52% | 52.8% | C6 floorplan check |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um (2.001:1, 6,559,949 um2 of 6,600,000); partition 869.76 x 1,175.58 um (1,022,472 um2 of 1,030,000) | C6, T6 |
| Channels between partitions | at most 30 um | 28.80 um | T6 layout check |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both levels' final netlists, with and without supplies, and in both GDS | C6, T6 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.32%, `bpc_top` 2.65% | C6, T6 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.201% VDD, 0.195% VSS; `bpc_top` 0.100% VDD, 0.094% VSS at the chip grid's 564 and 576 feed points | C6, T6 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass (862 rules), LVS clean, antenna 0 at both levels | C6, T6 |
| Power, slow corner | | `bpc_quad` 34.55 mW in the workload; `bpc_top` 155.5 mW with its partitions | C6, T6 |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks | `SIGNOFF PASS` at both levels; every project check passes | C6, T6 |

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
through placement with the flow's own checks, runs the floorplan and scan
checks, the top's synthesis and floorplan check, runs `signoff --early` on both levels at both grades, counts both synthesized
netlists against the approved list, checks the reset synchronizers' use, and
ends with every bench run on the RTL outside `signoff`.

Other targets: `make bench` (all bench runs on the RTL), `make cases`
(regenerate the test cases from the model), `make quad-place`, `make
top-place`, `make top-final` (both levels to GDS), `make handoff` (both
levels' hand-off sets with a checksum manifest), `make layout-checks` and
`make census-final` (the project's checks on the routed levels), `make
power-sources` (the top's feed points from its final DEF), and `make signoff`
(both levels from the checkout to GDS, `signoff` at both levels and both
grades and every project check, with each step's verdict in
`build/signoff/summary.txt`; release 1.0's run took about 3 h 45 min on 15
cores with one grade).
