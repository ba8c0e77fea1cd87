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

The design is **not signed off**. Both levels are placed and meet their
placed timing targets; the partition is routed, and its clock tree is being
corrected by a scripted ECO on the routed database. The top's clock tree and
routing, both GDS files, the hand-off views from routed databases and the
full `signoff` run are still open. Figures below name the run that made them
(see `runs/index.rst`, which gives each run's commit); they come from commits
c21d878 to b148a99.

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
- the restricted library built from the kit at build time, the cell census,
  and the reset-gate check, each shown to fail on a bad input
- constraints by mode at both levels; `signoff --early` passes lock, sdc,
  constrained and exceptions at both levels
- a four-state gate-level simulation (no control output unknown after
  reset) on the synthesized netlists, in CI
- scan chains stitched by placement at both levels, and a shift simulation
  through every chain (run S1)
- the flow (`flow/`) through placement at both levels, and for the partition
  through clock tree, global route and detailed route, with its own checks;
  stages are keyed on their sources' content

Open:

- the partition (run C2): global route without overflow and with timing met
  (setup +0.177 ns, hold +0.119/+0.069 ns); detailed route with no router or
  antenna violations and setup +0.775 ns on extracted parasitics, but hold
  -0.650 ns at the SRAM inputs, since the tree was balanced on estimated wires
  and the SRAMs lost most of their planned 0.5 ns lead. The ECO that hangs the
  SRAM clocks again and repairs hold (`make quad-eco`) did its edits, but
  routing them failed four times (router errors DRT-1010 and DRT-0206 on
  incremental routes); its fifth form routes the whole level again. The
  lasting fix, balancing the tree on a clock-wire model that matches
  extraction, has not been tried.
- GDS streaming (`scripts/stream_gds.py`) and the hand-off stage
  (`flow/lib/final.tcl`, `make quad-final`, `make quad-handoff`) are written
  but have not run on a routed database yet
- the top's clock tree, routing and GDS; flat timing, IR drop, the census of
  the GDS and the final netlists, the hold-buffer share of the top
- the full `signoff` run at every level, `signoff/pending`, and the RTL freeze

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` routed, extracted: setup +0.775 ns, hold -0.650 ns (ECO open); `bpc_top` placed with ideal clocks: +0.043 ns | C2, R5 |
| Position clock | 25 ns | met at placement (`bpc_top`) | R5 |
| Pixels per cycle | 16 | 16.0 | bench `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | bench `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 122,258 placed (4 x 23,794 + 27,082), no fill | R4, R5 |
| Partition utilization at start | 52% | 53.0% | R3 |
| Outline | about 2:1 | 3,623.04 x 1,810.62 um | R5 |
| Channels between partitions | at most 30 um | 28.80 um | R5 |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both synthesized netlists; GDS not built | CI census |
| Hold buffers | at most 10% of cell area per level | 2.41% in `bpc_quad` after global route; top not measured | C2 |
| Static IR drop | 3% per rail, 1.5% per level | not measured | |
| Sign-off | `SIGNOFF PASS` at every level | not run in full | |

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
| `signoff/` | sign-off configurations and the locked limits (a pending list follows the first full run) |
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
