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

The design is **not signed off**. The partition `bpc_quad` is routed,
corrected by two scripted ECO rounds on its routed database, streamed to GDS
and taken through the full `signoff` run (run C3b): DRC, LVS, antenna, IR
drop, power, the clock checks and 18 further checks pass, and three misses
stand in `signoff/pending` (setup at the coefficient table's address and at
the configuration bus's clock gate, five slews, and the gate-level
simulation from two of the random starts). The top `bpc_top` has been through its clock tree and a
global route without overflow, whose check stopped it before detailed
routing on three hold misses of -0.575 ns at its `hub_out_data` registers
(run T1); its detailed route, GDS and `signoff` run are open, and no
sign-off figure of the top exists yet. Figures below name the run that made them (see
`runs/index.rst`, which gives each run's commit); they come from commits
c21d878 to ff70350.

Closed:

- specification, interface, integration notes and the design review table
  (`doc/`), with all twelve findings of the first review and four of the
  second covered by a bench run or a script
- cycle-exact reference model, twelve generated test cases, and a testbench
  that compares every output bit in every cycle; `signoff` passes lock,
  design, bench, mutants and coverage at the top (mutants 28/30 and 19/20,
  coverage 100% of lines and 99.5% of branches) and lock, design, bench and
  coverage at the partition (100% and 100%), all in CI
- RTL at TAPS 3, chosen by the first synthesis as nearest to 18,000 cells per
  partition (runs R1, R2)
- the restricted library built from the kit at build time, the cell census
  (netlists and GDS), and the reset-gate check, each shown to fail on a bad
  input
- constraints by mode at both levels; `signoff --early` passes lock, sdc,
  constrained and exceptions at both levels
- a four-state gate-level simulation (no control output unknown after
  reset) on the synthesized netlists, in CI
- scan chains stitched by placement at both levels, and a shift simulation
  through every chain (run S1)
- the flow (`flow/`) at both levels through clock tree and global route, and
  for the partition through detailed route, two ECO rounds, hand-off files,
  views and GDS; stages are keyed on their sources' content
- the flow's clock checks (every register within 0.5 ns of the mean arrival,
  clock-pin slew) and their mending in the ECO; the flow's timing after
  routing now reads the extraction as `signoff` scales it per corner (run C3)
- project scripts for the hold-buffer share, the top's outline, channels and
  IR feed points (`scripts/check_top_layout.py`, feed points from
  `scripts/power_sources.py` as the integration notes state the chip's grid),
  each with a test in CI that fails on bad inputs
  (`tests/test_layout_checks.sh`)

Open:

- `bpc_quad` (run C3b): setup -0.665 ns at the coefficient table's address
  after the ECO's full reroute (8 endpoints, TNS -1.632 ns), and about
  -0.3 ns at the delay table's pending-write clock gate, whose enable comes
  straight from the configuration pins (an RTL register on the configuration
  bus at the partition's pins is the fix under study); five slews, worst
  2.887 ns against 2.507 on a rerouted address net; mutant survivors 33 and
  93 need better tests
- gate-level simulation from random starts: the top's registers behind clock
  gates keep their random start when the core reset has no falling edge in a
  two-state simulator (cause in run C3); the fix is an RTL change of the top
- `bpc_top` (run T1): hold at three `hub_out_data` registers after global
  route (-0.575 ns), since the partitions' clock pins are fed ahead by the
  partition's latest clock path (2.37 ns) rather than its registers' mean;
  then detailed route, GDS, full `signoff`, flat timing across the
  hierarchy (`scripts/flat_timing.sh`, written, not yet run on sign-off's
  outputs), the census of its GDS, its hold-buffer share and the top layout
  check on its final DEF
- `make quad-handoff` is written, not run; the misses table by class is in
  `runs/misses.rst`; the RTL freeze is not declared, since the runs call for
  the two RTL changes above

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` routed, signoff: setup -0.665 ns (TNS -1.632 ns, 8 endpoints), hold +0.026 ns (fast); `bpc_top` at global route (flow's estimate): setup +0.166 ns, hold -0.575 ns (3 endpoints) | C3b, T1 |
| Position clock | 25 ns | met at placement (`bpc_top`) | R5 |
| Pixels per cycle | 16 | 16.0 | bench `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | bench `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 122,258 placed (4 x 23,794 + 27,082), no fill; `bpc_quad` routed: 25,521 placed | R4, R5, C3 |
| Partition utilization at start | 52% | 53.0% | R3 |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um; partition 869.76 x 1,175.58 um | R5, C3 |
| Channels between partitions | at most 30 um | 28.80 um | R5 |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both synthesized netlists, and in the final netlist and GDS of `bpc_quad`; top GDS not built yet | CI census, C3 |
| Hold buffers | at most 10% of cell area per level | 3.11% in `bpc_quad` (scripts/hold_share.tcl on its final database); top 3.36% at global route (flow report) | C3, T1 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.18% (1.89 mV), fed over its TopMetal1 pins; top not measured | C3b |
| Power, slow corner | | `bpc_quad` 34.45 mW in the workload | C3b |
| Sign-off | `SIGNOFF PASS` at every level | `bpc_quad` open on three pending rows (slack, electrical, gatesim); its last run printed SIGNOFF FAIL only for two clock rows that no longer failed, since removed; top not run | C3b |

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
top-place`, and `make signoff` (every level, every check; hours).
