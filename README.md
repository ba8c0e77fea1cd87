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

![bpc_top after placement: four partitions, the north strip with the accumulators and predictor, TopMetal1 straps](runs/bpc_top_place.png)

## Status

The design is **not signed off**. Both levels are routed, streamed to GDS and
taken through the full `signoff` run. The partition `bpc_quad` (run C4,
after three scripted ECO rounds on its routed database) passes 26 checks,
DRC, LVS, antenna, IR drop, the clock checks and the gate-level runs among
them, and stays open on setup at its coefficient table's address and on
slews. The top `bpc_top` with its four partitions (run T4, both levels
rebuilt from the checkout, with a scripted ECO round on the routed top)
ends SIGNOFF OPEN with 30 checks passed, setup, hold, removal, clocks,
electrical, antenna, DRC, LVS and IR drop among them, and only `levels`
open, since the partition's own run is OPEN. Both levels' runs are
recorded in `runs/signoff.csv`. Figures below name the run that made them
(see `runs/index.rst`, which gives each run's commit); they come from
commits 0ab9a35 to the commit that adds run T4. The RTL is frozen at 89dca3f (see the specification, section RTL freeze).

Closed:

- specification, interface, integration notes and the design review table
  (`doc/`), with all twelve findings of the first review and four of the
  second covered by a bench run or a script
- cycle-exact reference model, thirteen generated test cases, and a testbench
  that compares every output bit in every cycle; every case opens with a
  reset sequence that gives each asynchronous reset a falling edge, so the
  gate-level runs pass from every random start; `signoff` passes lock,
  design, bench, mutants and coverage at both levels (coverage 100% of lines
  and 99.5% of branches at the top, 100% and 100% in the partition), in CI
- RTL at TAPS 3, chosen by the first synthesis as nearest to 18,000 cells per
  partition (runs R1, R2); RTL freeze declared at 89dca3f
- the restricted library built from the kit at build time, the cell census
  (netlists and GDS), and the reset-gate check, each shown to fail on a bad
  input
- constraints by mode at both levels; `signoff --early` passes lock, sdc,
  constrained and exceptions at both levels
- a four-state gate-level simulation (no control output unknown after
  reset) on the synthesized netlists, in CI
- scan chains stitched by placement at both levels, and a shift simulation
  through every chain (run S1)
- the flow (`flow/`) at both levels from synthesis to GDS, keyed on its
  sources' content: the partition through three ECO rounds, the top's own
  trees (partition pins fed ahead by the partitions' mean register arrival,
  the south strip in segments), hand-off sets from `make quad-handoff` and
  `make top-handoff` (GDS, LEF, Liberty per corner each in its own session,
  netlist, SPEF, SDC, pin order)
- project scripts for the hold-buffer share, the strict antenna reading, the top's outline, channels and
  IR feed points, flat timing across the hierarchy, each with a test in CI
  that fails on bad inputs (`tests/test_layout_checks.sh`)

Open (rows in `signoff/pending`, misses by class in `runs/misses.rst`):

- `bpc_quad` (run C4): setup -0.333 ns at the slow corner on the coefficient
  table's address from `phase_in` and at the delay table's pending-write
  clock gate (4 endpoints, TNS -0.762 ns); three ECO rounds missed it, since
  each full reroute lengthens the address nets again and incremental
  routing stops at the router's off-grid jogs; slews on 25 pins (worst
  2.986 ns against 2.507) and 3 SRAM pins at the typical corner
- `bpc_top` (run T4): nothing fails in its own sign-off run; the strict
  antenna check (`scripts/strict_antenna.sh`) reads one top-level cell at
  222.9 against the 220 that may stand
- five mutant survivors (33 and 93 in the partition, 13, 17 and 98 at the
  top), each traced to no change at any output in functional use and listed
  in `runs/misses.rst`
- flat timing across the hierarchy (`scripts/flat_timing.sh` on both
  levels' sign-off outputs, T4 and C4) fails: setup -0.355 ns inside each
  partition (its own coefficient-table miss), recovery -0.154 ns from the
  top's reset synchronizer into `u_quad1`, and hold -0.011 ns at the fast
  corner on a partition path that its own run reads at +0.014 ns

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` signoff: setup -0.333 ns (TNS -0.762 ns, 4 endpoints), typ +1.603, fast +2.563; hold +0.081 / +0.067 / +0.014 ns slow/typ/fast. `bpc_top` signoff: setup +0.256 ns, typ +3.202, fast +3.793; hold +0.080 / +0.044 / +0.025 ns | C4, T4 |
| Position clock | 25 ns | met (`bpc_top` signoff, func) | T4 |
| Shift mode | 40 ns | `bpc_quad` setup +27.22 ns, hold +0.014 ns; `bpc_top` setup +7.676 ns, hold +0.025 ns, removal +0.159 ns | C4, T4 |
| Pixels per cycle | 16 | 16.0 | bench `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | bench `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 133,362 placed without fill (4 x 25,635 + 30,822); synthesized 22,208 per partition | C4, T4 |
| Partition utilization at start | 52% | 53.0% | R3 |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um; partition 869.76 x 1,175.58 um | R5, C3 |
| Channels between partitions | at most 30 um | 28.80 um | R5 |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both synthesized netlists, and in the final netlists and GDS of both levels | CI census, C4, T4 |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.14%, `bpc_top` 2.45% (scripts/hold_share.tcl on each final database) | C4, T4 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.159% VDD, 0.167% VSS; `bpc_top` 0.103% VDD, 0.111% VSS at the chip grid's 564 and 576 feed points | C4, T4 |
| Power, slow corner | | `bpc_quad` 34.58 mW in the workload; `bpc_top` 155.5 mW with its four partitions | C4, T4 |
| Sign-off | `SIGNOFF PASS` at every level | `bpc_quad` SIGNOFF OPEN (slack, electrical); `bpc_top` SIGNOFF OPEN (levels, from the partition's run), both recorded | C4, T4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, packets, registers, timing), design review table, integration notes |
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
checks, runs `signoff --early` on both levels, counts both synthesized
netlists against the approved list, checks the reset synchronizers' use, and
ends with every bench run on the RTL outside `signoff`.

Other targets: `make bench` (all bench runs on the RTL), `make cases`
(regenerate the test cases from the model), `make quad-place`, `make
top-place`, `make quad-handoff` and `make top-handoff` (each level to GDS and
its hand-off set), `make layout-checks` and `make census-final` (the project's
checks on the routed levels), `make power-sources` (the top's feed points
from its final DEF), and `make signoff` (every level, every check; hours).
