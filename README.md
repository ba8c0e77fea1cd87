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

Release 1.2 is in progress. It adds `BEAM_OFF`, a per-beam switch-off
register in each partition (doc/interface.rst, Table writes), as a
functional ECO on release 1.1's signed-off layouts (`eco/beam_off/`,
specification section Functional ECO beam_off). make rebuilds 1.1's
databases unchanged, applies the patches to a copy of the sources in
`build/beam_off/root`, edits the partition by script and merges the top's
GDS with it again; `make signoff` signs off 1.1 and the ECO at both grades
in two lanes side by side. In the working build of the ECO (run E5,
`runs/e1_e5_beam_off.rst`) `bpc_quad_beam_off` and `bpc_quad_125_beam_off`
`bpc_top_beam_off` and `bpc_top_125_beam_off` give SIGNOFF PASS, the
partition with 39 cells added and none moved or removed, the top with none
added, and every project check of the ECO passes. Flat timing after the ECO
reads setup +0.566 ns at 8.51 ns and +0.056 ns at 8.0 ns, hold +0.057 ns
(1.1: +0.530, +0.020 and +0.057 ns). The release's clean-checkout `make
signoff` from one commit has not run yet, so 1.2 is not signed off.

Release 1.1 (commit cdfa00e) is signed off at both speed grades, 117.5 MHz (8.51
ns) and 125 MHz (8.0 ns), on one layout per level. One `make signoff` from a
clean checkout with an empty `build/` (runs C10 and T9,
`runs/c10_t9_release.rst`) built both levels to GDS and gave **SIGNOFF PASS**
for `bpc_quad`, `bpc_top`, `bpc_quad_125` and `bpc_top_125`, and every project check passed (19 of 19 steps, exit status 0, 3 h 14 min on 15 cores). The
run started on 555eab4 and was moved forward to cdfa00e before its sign-off
steps, a move that changes no file the build reads (the record says why).
Release 1.0 (5bd7072) was signed off at 117.5 MHz alone.

What changed for the grade, class by class, is in `runs/c7_t7_grade.rst` and
`runs/c9_t8_closure.rst`: the flow builds both levels for 8.0 ns, the phase
multiplexer takes its selects from a copy of the beam slots (the one RTL
change, with no cycle changed), the partition's configuration inputs have a
3.0 ns budget, port buffers stay at their pins, the partition's ECO keeps new
cells in their fence and on their driver's side of the coefficient table and
mends clock slew on the first round's extraction, and the shared increment
runs as a trunk to one buffer per accumulator group.

Closed:

- specification, interface, integration notes, release notes and the design
  review table (`doc/`), with every serious finding of three reviews covered
  by a bench run, a script or a sign-off check
- cycle-exact reference model and a self-checking testbench that compares
  every output bit in every cycle; `signoff` passes bench, mutants and
  coverage at both levels, in CI
- RTL at TAPS 3; frozen at 89dca3f, with three changes since for reports of
  runs C4, C5 and G1 (specification, section RTL freeze)
- the restricted library, the census, the reset-gate check, the floorplan
  checks of both levels, the views check and the layout checks, each with a
  test that fails on bad inputs, in CI
- both levels from synthesis to GDS, with the partition's three ECO rounds
  (`flow/bpc_quad/eco.tcl`) and the top's (`flow/bpc_top/eco.tcl`) routing
  only the nets they change; `make signoff` and `make handoff` run from a
  clean checkout
- layout pictures coloured by unit (`runs/*.png`, from C10 and T9)

Open:

- release 1.2: one clean-checkout `make signoff` of 1.1 and the ECO from
  one commit, and its records
- the flat timing of release 1.1 (run F1, `runs/f1_flat_paths.rst`) found
  the top's side of `rst_n`, `stripe_seg` and `phase_in` past the budgets
  that the partition was signed off against; the ECO'd partition takes
  corrected budgets, 1.1's files stay as they were
- the layouts hold no spare cells, so a change after masks needs new base
  layers, as this ECO does
- flat timing at 8.0 ns passes with +0.020 ns of setup, the release's
  thinnest margin (`runs/c10_t9_release.rst`)
- mutant survivors in signoff: 93, 14 and 98 in C10 and T9 (93, 13, 17 and
  98 in 1.0). Each was traced to no change at any output in functional use
  and is caught by the project's internal checks (runs M2 and M3), which
  signoff cannot count; 14 is 1.0's 13 under a new number
  (`runs/misses.rst`)

## Targets and results

Figures come from runs C10 (`bpc_quad`) and T9 (`bpc_top`), the clean-checkout
build of release 1.1, judged at both grades on the same layouts; each names
its run. Release 1.0's figures are in `runs/c6_t6_release.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, 117.5 MHz, slow corner with OCV | 8.51 ns | `bpc_quad` setup +0.715 ns slow, +2.416 typ, +3.052 fast; hold +0.182 / +0.138 / +0.092 ns. `bpc_top` setup +0.969 / +2.829 / +3.543 ns; hold +0.274 / +0.156 / +0.079 ns (signoff, TNS 0). Flat across both levels: setup +0.530 ns slow, +3.504 fast; hold +0.142 / +0.057 ns (1.0: +0.106 and +0.042 ns) | C10, T9 |
| Core clock, 125 MHz grade | 8.0 ns | `bpc_quad_125` setup +0.205 ns slow, +1.906 typ, +2.542 fast; hold +0.092 ns fast. `bpc_top_125` setup +0.459 / +2.319 / +3.033 ns; hold +0.079 ns fast (signoff, TNS 0). Flat across both levels: setup +0.020 ns slow, +2.994 fast; hold +0.142 / +0.057 ns | C10, T9 |
| Position clock | 25 ns | met (`bpc_top` and `bpc_top_125` signoff, func) | T9 |
| Shift mode | 40 ns | `bpc_quad` setup +27.60 ns, hold +0.092 ns; `bpc_top` setup +7.698 ns, hold +0.079 ns; flat setup +7.695 ns (+7.185 ns with the 8.0 ns SDC), hold +0.057 ns | C10, T9 |
| Pixels per cycle | 16 | 16 at both grades | signoff bench, `workload`, `workload_125` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | signoff bench, `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 25,112 per partition and 30,579 at the top, 131,027 in all (signoff's `placed_cells`, which counts the placed cells of a level's layout without fill, decap and tap cells, and at the top leaves out the cells inside the partitions). Why the plan's size was corrected is given in the specification, section Size | C10, T9 |
| Partition utilization at start | 52% | 52.9% | C10 floorplan check |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um (2.001:1, 6,559,949 um2 of 6,600,000); partition 869.76 x 1,175.58 um (1,022,472 um2 of 1,030,000) | C10, T9 |
| Channels between partitions | at most 30 um | 28.80 um | T9 layout check |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both levels' final netlists, with and without supplies, and in both GDS | C10, T9 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.00%, `bpc_top` 3.05% | C10, T9 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.287% VDD, 0.172% VSS at 117.5 MHz and 0.305% / 0.183% at 125 MHz; `bpc_top` 0.096% / 0.109% and 0.103% / 0.116% | C10, T9 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass (862 rules), LVS clean, antenna 0 at both levels | C10, T9 |
| Power, slow corner | | `bpc_quad` 35.17 mW at 8.51 ns and 37.34 mW at 8.0 ns in the workload; `bpc_top` 157.9 mW and 167.6 mW with its partitions | C10, T9 |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks | `SIGNOFF PASS` for `bpc_quad`, `bpc_top`, `bpc_quad_125` and `bpc_top_125`; every project check passes | C10, T9 |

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
netlists against the approved list, checks the reset synchronizers' use,
makes the ECO's patched copy and runs `signoff`'s function checks and the
partition's early check on it, and ends with every bench run on the RTL
outside `signoff`.

Other targets: `make bench` (all bench runs on the RTL), `make cases`
(regenerate the test cases from the model), `make quad-place`, `make
top-place`, `make top-final` (both levels to GDS), `make handoff` (both
levels' hand-off sets with a checksum manifest, and the ECO'd levels' sets in
`build/handoff/beam_off`), `make beam-off` (the ECO's levels from 1.1's
databases), `make layout-checks` and
`make census-final` (the project's checks on the routed levels), `make
power-sources` (the top's feed points from its final DEF), and `make signoff`
(both levels from the checkout to GDS and the ECO's levels from them,
`signoff` at both levels and both grades for 1.1 and the ECO, and every
project check, with each step's verdict in
`build/signoff/summary.txt`; release 1.1's run took 3 h 14 min on 15
cores).
