# Loimaa-ICS echo canceller

Loimaa-ICS is the fractional-delay echo canceller of a multi-carrier cellular
repeater. It removes the repeater's own transmit signal, which leaks back into
its receiver, from the received 16-bit I/Q stream. A delay line of 512
reference samples, a cubic Farrow aligner and a time-shared complex MAC array
form the echo estimate from six dense taps around the dominant echo and four
side taps, adapted by sign-error LMS. A delay tracker steers the fraction, and a
512-point FFT correlator finds the bulk delay in the background. The block is
one flat level, `loimaa`, in IHP SG13G2 at 137 MHz, with seven SRAMs.

![Routed layout: the L outline with the delay line on the north edge of the west leg and the correlator's two SRAM rows along the south edge](runs/loimaa_route.png)

The design is **not signed off**. The last full run of the sign-off command
(`runs/final_signoff.rst`, RTL of commit d5bc571, layout rebuilt by
`make backend`) passed 28 checks and failed one: setup at the slow corner misses
by 1.075 ns at 17 of 11,968 endpoints, all on the correlator's write data into
its working-array banks. DRC, LVS, routing, antennas, IR drop, power, clocks,
equivalence, crossings, gate-level runs, coverage and mutants pass.

## Targets and results

Figures name the run and the commit that produced them. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup uncertainty.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns), setup | -1.075 ns, 17 endpoints (best full run -0.287 ns) | sign-off, `runs/final_signoff.rst` | **open** |
| Hold at the fast corner, 0.05 ns uncertainty | +0.072 ns | sign-off, same run | met |
| Scan shift 50 MHz | setup +7.23 ns, hold +0.072 ns | sign-off, same run | met |
| Register port 25 MHz, asynchronous | crossings listed and proved by structure; port budgets pass | sign-off `crossings`, `sdc` | met |
| Port budgets, uncertainty, 5% derates | `sdc`, `constrained`, `exceptions` pass | sign-off, same run | met |
| Static IR drop, 3% per rail | 0.46% (5.5 mV) | sign-off `ir`, same run | met |
| Received to cancelled latency, at most 4 cycles | 3 cycles | bench `workload`, `spacing` | met |
| Output interval at the full input rate, at most 4 cycles | 4 cycles | bench `workload` | met |
| LMS loop, at most 12 cycles | every weight written by edge 7; RTL assertion in every run | bench, all runs | met |
| L outline, box 2:1, notch 40% x 40% | box 2,360 x 1,180 um, L of 2.339 mm2, polygon die | `make check-floorplan` | met |
| Utilization 52% at RTL freeze (about 55% in revision B) | 52.2% of the L from synthesis (54.8% without the strip); 57.4% placed | `runs/placement.rst` | met |
| Pin edges, layers, revision B strip | floorplan check passes; signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | `make check-floorplan` | met |
| Clock tree | trunk to the centre, fanout at most 8; SRAMs 0.37 to 0.49 ns ahead of their registers; skew 0.50 ns | sign-off `clocks`, `runs/backend.rst` | met |
| About 32,000 cells, `DENSE_TAPS` 6 to 10 | 57,705 at 6 taps (nearest), 58,669 at 8 | `runs/first_synthesis.rst` | **open** |
| DRC, LVS, routing, antennas | 0 markers, LVS clean | sign-off, same run | met |
| Equivalence, netlists to RTL | placed netlist proved equal; final netlist `equiv` and `rtl` pass | CI, sign-off | met |
| Coverage, mutants | lines 99.4%, branches 99.1%; mutants 93% of 30, control 80% of 20 | sign-off, same run | met |
| Gate-level bench | all 12 runs on the synthesized and final netlists, from three random starts and all ones | sign-off `gatesim`, same run | met |

## Status

Closed: the specification and interface, the bit-exact reference model and its
generated cases, the RTL of every unit, the self-checking bench (12 runs, about
6 s of simulation), the four-state check, constraints for both modes,
synthesis, the L floorplan with its SRAM rows, pins, revision B strip and power
grid, scan insertion with eight chains and a scan shift simulation of the
routed netlist, placement, the clock tree, routing, the GDS and the first full
sign-off runs, and CI.

Open, each with its figure in `signoff/pending`:

- Setup at the slow corner. The correlator's final butterfly adder drives the
  data inputs of all four working-array banks, 1.7 mm apart, without a
  register, and the banks' early clock takes 0.4 ns more. Three attempts at
  the layout level (a slew limit in routing, a repair margin after the tree, a
  shorter clock lead for the banks) did not close it; the fix is a registered
  write stage per pair of banks in the RTL (`runs/final_signoff.rst`).
- Cell count. The design has 57,705 cells at six dense taps, 80% over the
  statement's estimate. Single-cycle multipliers map to about 1,400 cells each
  against the 850 the estimate assumed, and the Farrow's four-cycle latency
  needs a wide multiply-add. Three reductions were made (shared LMS update,
  three-multiply complex products, a two-cycle correlator multiplier).
- The router reports 33 markers where the received pins end on the notch edge;
  the sign-off routing check counts none. The pins should move slightly into
  the die.
- The tracker needs a dense step exponent of 3 or more at six taps (review
  finding DR-16).
- Revision B (the ECO on the routed base) is not started.
- `make signoff` from a clean checkout (default 6 threads) rebuilt the block
  and ran the command in 26 minutes: 28 checks passed, setup -0.266 ns (open),
  and `record` failed, because `runs/signoff.csv` was recorded from an 8-thread
  build and the thread count changes the layout. The make stopped there, so
  the project's own checks after the command ran only from `build/` (scan
  shift, clock report, floorplan, four-state, cell count).
- The layout differs between thread counts: the same commit gave -1.075 ns at
  8 threads and -0.266 ns at 6.

## Using the repository

Tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `scripts/run_ci.sh` | the test command of CI: model checks, sign-off's lock, design, bench and mutants, the flow through placement with its checks, equivalence, and sign-off's early checks on the placed design |
| `make place` | synthesis, floorplan, scan and placement into `build/loimaa/` |
| `make backend` | clock tree, routing, final views and GDS |
| `make signoff` | every stage to GDS, the sign-off command, then the project's own checks |
| `make scan-shift` | shifts a pattern through every scan chain of the routed netlist |
| `make clock-report` | skew and insertion delay at the registers, per clock and corner |
| `make cell-count` | cells by unit at 6, 8, 9 and 10 dense taps |
| `make fourstate` | no output is unknown after reset, in four-state simulation |
| `python3 model/gen_cases.py` | regenerates the bench's cases from the model |

`build/` holds every result and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the case generator and its checks |
| `tb/`, `tests/cases/` | the bench and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final views |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table, records and layout pictures |
| `tools/` | everything specific to the tools, with their versions |
