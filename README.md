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

Both levels sign off: the full `signoff` run gives **SIGNOFF PASS** for
`bpc_quad` (run C5, 29 checks) and for `bpc_top` with its four partitions
(run T5, 31 checks, `levels` included), both recorded in `runs/signoff.csv`.
The project's own checks on the final databases pass (scan shift through
every chain, four-state simulation, census of every netlist and GDS,
hold-buffer share, utilization, channels, feed points) except **flat timing
across the hierarchy**, which reads setup -0.101 ns at the slow corner on one
path inside each partition. The design is therefore **not yet signed off as
a whole**, and that row stays in `signoff/pending`. `make signoff` has not
yet been run from a clean checkout (see `runs/c5_t5_closure.rst`).

Closed:

- specification, interface, integration notes and the design review table
  (`doc/`), with every serious finding of three reviews covered by a bench
  run, a script or a sign-off check
- cycle-exact reference model and a self-checking testbench that compares
  every output bit in every cycle; `signoff` passes bench, mutants and
  coverage at both levels, in CI
- RTL at TAPS 3; frozen at 89dca3f, with two changes since for reports of
  runs C4 and C5 (specification, section RTL freeze)
- the restricted library, the census, the reset-gate check, the floorplan
  checks of both levels, the views check and the layout checks, each with a
  test that fails on bad inputs, in CI
- both levels from synthesis to GDS (`make top-final`), with the partition's
  ECO (`flow/bpc_quad/eco.tcl`) and the top's (`flow/bpc_top/eco.tcl`)
  routing only the nets they change; `make signoff` runs the command at both
  levels and every project check, and `make handoff` writes and checks the
  hand-off sets (neither yet run from a clean checkout)
- layout pictures coloured by unit (`runs/*.png`)

Open (rows in `signoff/pending`, misses by class in `runs/misses.rst`):

- flat timing: setup -0.101 ns (TNS -0.403 ns) inside each partition, from
  `u_timebase.lookup_time[1]` to `g_beam[1].u_window.tap_pixel[13]`, which
  the partition's own sign-off reads at +0.138 ns (runs T5, C5)
- `make signoff` from a clean checkout, `make handoff` and release 1.0
- four mutant survivors, each traced to no change at any output in
  functional use

## Targets and results

Figures come from runs C5 (`bpc_quad`) and T5 (`bpc_top`) at commit 4b3fff3
and the commits before it that `runs/index.rst` names; each names its run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with OCV | 8.51 ns | `bpc_quad` setup +0.138 ns slow, +1.890 typ, +2.777 fast; hold +0.290 / +0.174 / +0.102 ns. `bpc_top` setup +0.416 / +2.739 / +3.526 ns; hold +0.255 / +0.136 / +0.081 ns (signoff, TNS 0). Flat across both levels: setup -0.101 ns slow (TNS -0.403), +3.485 fast; hold +0.147 / +0.053 ns | C5, T5 |
| Position clock | 25 ns | met (`bpc_top` signoff, func) | T5 |
| Shift mode | 40 ns | `bpc_quad` setup +27.29 ns, hold +0.102 ns; `bpc_top` setup +7.707 ns, hold +0.081 ns | C5, T5 |
| Pixels per cycle | 16 | 16 | signoff bench, `workload` |
| Pixel latency at zero delay | at most 20 cycles, equal for every beam | 17 for every beam | signoff bench, `workload` |
| Position sample to coefficients | within 17 core cycles | 16 in simulation, 17 with a missed synchronizer cycle | bench `latency` |
| Size | about 85,000 placed cells | synthesized 21,681 per partition and 25,599 at the top (ceiling 26,000) | C5, T5 |
| Partition utilization at start | 52% | 52.8% | C5 floorplan check |
| Outline | about 2:1 | top 3,623.04 x 1,810.62 um (2.001:1, 6,559,900 um2 of 6,600,000); partition 869.76 x 1,175.58 um (1,022,470 um2 of 1,030,000) | C5, T5 |
| Channels between partitions | at most 30 um | 28.80 um | T5 layout check |
| Cells outside the approved list | zero in every netlist and the GDS | zero in both levels' final netlists, with and without supplies, and in both GDS | C5, T5 census |
| Hold buffers | at most 10% of cell area per level | `bpc_quad` 3.32%, `bpc_top` 2.92% | C5, T5 |
| Static IR drop | 3% per rail, 1.5% per level | `bpc_quad` 0.201% VDD, 0.195% VSS; `bpc_top` 0.086% VDD, 0.093% VSS at the chip grid's 564 and 576 feed points | C5, T5 |
| Slew, capacitance, DRC, LVS, antenna | none over, clean | none over; DRC pass (862 rules), LVS clean, antenna 0 at both levels | C5, T5 |
| Power, slow corner | | `bpc_quad` 34.56 mW in the workload; `bpc_top` 155.4 mW with its partitions | C5, T5 |
| Sign-off | `SIGNOFF PASS` at every level and the project's checks | `SIGNOFF PASS` at both levels; flat timing fails | C5, T5 |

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
checks, the top's synthesis and floorplan check, runs `signoff --early` on both levels, counts both synthesized
netlists against the approved list, checks the reset synchronizers' use, and
ends with every bench run on the RTL outside `signoff`.

Other targets: `make bench` (all bench runs on the RTL), `make cases`
(regenerate the test cases from the model), `make quad-place`, `make
top-place`, `make top-final` (both levels to GDS), `make handoff` (both
levels' hand-off sets with a checksum manifest), `make layout-checks` and
`make census-final` (the project's checks on the routed levels), `make
power-sources` (the top's feed points from its final DEF), and `make signoff`
(both levels from the checkout to GDS, `signoff` at both and every project
check, with each step's verdict in `build/signoff/summary.txt`; hours).
