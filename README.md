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

The design is **not signed off**. Both levels are placed; the partition is
routed, corrected by a scripted ECO on its routed database, and streamed to
GDS, and signoff's timing group has run on it, with four misses listed in
`signoff/pending`. The top's clock tree and routing, its GDS, the partition's
views from routing and the full `signoff` run at every level are still open.
Figures below name the run that made them (see `runs/index.rst`, which gives
each run's commit); they come from commits c21d878 to f9da153.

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
  through clock tree, global and detailed route, ECO, hand-off files and
  GDS; stages are keyed on their sources' content

Open:

- the partition (run C2): after the ECO, no router or antenna violations;
  signoff's timing group fails setup by 1.185 ns on the configuration bus
  (33 endpoints, no register at the partition's pins), port skew (0.586 ns
  against 0.5), clock slew at the typical corner (4 pins) and the SRAM
  output load (3 pins); hold passes (+0.00045 ns). The SRAM clocks lead
  their flops by 0.50 to 0.87 ns. The lasting fix, balancing the tree on a
  clock-wire model that matches extraction, has not been tried.
- the partition's DRC, LVS, antenna, power and IR drop through signoff, and
  its views written from the routed database (`make quad-handoff` is written,
  not run)
- the top's clock tree, routing and GDS; flat timing, the census of the GDS
  and the final netlists, the top's hold-buffer share, the utilization,
  channel and IR feed-point scripts
- the full `signoff` run at every level, the misses table by class, and the
  RTL freeze

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` routed, signoff timing: setup -1.185 ns (configuration bus), hold +0.00045 ns; `bpc_top` placed with ideal clocks: +0.043 ns | C2, R5 |
| Position clock | 25 ns | met at placement (`bpc_top`) | R5 |
| Pixels per cycle | 16 | 16.0 | bench `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | bench `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | 122,258 placed (4 x 23,794 + 27,082), no fill | R4, R5 |
| Partition utilization at start | 52% | 53.0% | R3 |
| Outline | about 2:1 | 3,623.04 x 1,810.62 um | R5 |
| Channels between partitions | at most 30 um | 28.80 um | R5 |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both synthesized netlists; the GDS of `bpc_quad` is built but not counted yet | CI census |
| Hold buffers | at most 10% of cell area per level | 3.29% in `bpc_quad` after its ECO; top not measured | C2 |
| Static IR drop | 3% per rail, 1.5% per level | not measured | |
| Sign-off | `SIGNOFF PASS` at every level | not run in full; `bpc_quad` timing group fails (four rows in `signoff/pending`) | C2 |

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
