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

The sign-off command passes: **SIGNOFF PASS**, 29 checks, on the full run
recorded in `runs/closure.rst` (flow of commit a46d6df, RTL of commit 69f04e7,
`make backend` at the default six threads; commit f0058ca builds the same
final DEF). Its figures are recorded in
`runs/signoff.csv`. One target of the statement stays open: the cell count
(below), which the command does not judge.

## Targets and results

Figures name the run and the commit that produced them. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup uncertainty. "Sign-off"
is the full run of `runs/closure.rst`.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns), setup | +0.117 ns (typical +1.703, fast +2.429) | sign-off | met |
| Hold at every corner, 0.05 ns uncertainty | +0.095 ns (fast) | sign-off | met |
| Scan shift 50 MHz | setup +7.53 ns, hold +0.095 ns | sign-off | met |
| Register port 25 MHz, asynchronous | 77 crossings proved by structure; port budgets pass | sign-off `crossings`, `sdc` | met |
| Port budgets, uncertainty, 5% derates | `sdc`, `constrained`, `exceptions` pass; port skew 0.259 ns | sign-off | met |
| Static IR drop, 3% per rail | 1.05% (12.6 mV) | sign-off `ir` | met |
| Power, workload | 68.6 mW (clock 11.0 mW) | sign-off `power` | recorded |
| Received to cancelled latency, at most 4 cycles | 3 cycles | bench `workload`, `spacing` | met |
| Output interval at the full input rate, at most 4 cycles | 4 cycles | bench `workload` | met |
| LMS loop, at most 12 cycles | every weight written by edge 7; RTL assertion in every run | bench, all runs | met |
| L outline, box 2:1, notch 40% x 40% | box 2,360 x 1,180 um, L of 2.339 mm2, polygon die | `make check-floorplan` | met |
| Utilization 52% at RTL freeze (about 55% in revision B) | 52.2% of the L from synthesis (54.8% without the strip); 52.0% of the core placed and routed | `runs/placement.rst`, sign-off | met |
| Pin edges, layers, revision B strip | floorplan check passes; signals on Metal2 to Metal5, grid on Metal5 and TopMetal1 | `make check-floorplan` | met |
| Clock tree | trunk to the centre, fanout at most 8; SRAMs 0.30 to 0.41 ns ahead of their branch's registers after the tree, 0.10 to 0.40 ns ahead of the mean of all registers after routing; latency 2.02 ns, skew 0.38 ns (sign-off), 0.66 ns over every register (clock report) | sign-off `clocks`, `make clock-report` | **partly**: after routing, the six correlator SRAMs lead the mean by 0.10 to 0.29 ns |
| About 32,000 cells, `DENSE_TAPS` 6 to 10 | 58,131 at 6 taps (nearest), 58,850 at 8 | `make cell-count` in the clean `make signoff`, `runs/closure.rst` | **open** |
| DRC, LVS, routing, antennas | 0 markers, LVS clean, 0 router markers at sign-off | sign-off | met |
| Equivalence, netlists to RTL | placed netlist proved equal; final netlist `equiv` and `rtl` pass | CI, sign-off | met |
| Coverage, mutants | lines 99.45%, branches 99.09%; mutants 93% of 30, control 85% of 20 | sign-off | met |
| Gate-level bench | all runs on the synthesized and final netlists | sign-off `gatesim` | met |

## Status

Closed: the specification and interface, the bit-exact reference model and its
generated cases, the RTL of every unit, the self-checking bench, the
four-state check, constraints for both modes, synthesis, the L floorplan with
its SRAM rows, pins, revision B strip and power grid, scan insertion with eight
chains and a scan shift simulation of the routed netlist, placement, the clock
tree, routing, the GDS, the full sign-off run in both modes (SIGNOFF PASS), and
CI.

`make signoff` from a fresh clone (commit f25cfb0, 37.5 minutes) rebuilt the
identical layout and gave SIGNOFF PASS with the recorded figures. The
project's own checks passed (floorplan, clock report, scan shift and its
broken-chain run, four-state), except the cell count, so the make exits with
an error.

Open:

- Cell count (`signoff/pending`, and `make cell-count` fails against 32,000
  with 25% either way). The design has 58,131 cells at six dense taps, 82%
  over the statement's estimate. Single-cycle multipliers map to about 1,400
  cells each against the 850 the estimate assumed, and the Farrow's
  four-cycle latency needs a wide multiply-add. Three reductions were made
  (shared LMS update, three-multiply complex products, a two-cycle correlator
  multiplier).
- The flow's router reports 33 markers where the received pins end on the
  notch edge, which it counts as an obstruction; the sign-off routing check
  counts none. Pins 10 nm inside the edge gave 33 spacing markers instead, so
  they stay on the edge.
- SRAM clock lead: 0.30 to 0.41 ns ahead of their branch's registers after
  the tree, but after routing the six correlator SRAMs lead the mean of all
  registers by 0.10 to 0.29 ns only, the delay line's by 0.40 ns (slow corner,
  `make clock-report`).
- The tracker needs a dense step exponent of 3 or more at six taps (review
  finding DR-16).
- Five mutants of the sign-off draw survive; `tb/README.rst` gives why no
  legal stimulus reaches each.
- The layout depends on the thread count; `runs/signoff.csv` is recorded from
  the default of six threads (`FLOW_THREADS`).
- Revision B (the ECO on the routed base) is not started.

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
