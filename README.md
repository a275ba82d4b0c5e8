# Loimaa-ICS echo canceller

Loimaa-ICS is the fractional-delay echo canceller of a multi-carrier cellular
repeater. It removes the repeater's own transmit signal, which leaks back into
its receiver, from the received 16-bit I/Q stream. A delay line of 512
reference samples, a cubic Farrow aligner and a time-shared complex MAC array
form the echo estimate from six dense taps around the dominant echo and four
side taps, adapted by sign-error LMS. A delay tracker steers the fraction, and a
512-point FFT correlator finds the bulk delay in the background. The block is
one flat level, `loimaa`, in IHP SG13G2 at 137 MHz, with seven SRAMs.

![Placed layout: the L outline with the delay line on the north edge of the west leg and the correlator's two SRAM rows along the south edge](runs/loimaa_place.png)

The design is **not signed off**. The RTL, the bench and the flow through
placement are complete and pass their checks; routing and the first full
sign-off run are the work in progress (see Status).

## Targets and results

Figures name the run and the commit that produced them. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup uncertainty.

| Target (specification) | Measured | Run, commit | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns) | setup WNS +0.416 ns, TNS 0 after placement (ideal clocks) | `runs/placement.rst`, 497b784 | met at placement; sign-off timing open |
| Scan shift 50 MHz, register port 25 MHz | shift-mode WNS +7.40 ns after placement | `runs/placement.rst`, 497b784 | met at placement |
| Port budgets, uncertainty, 5% derates | sign-off `sdc`, `constrained`, `exceptions` pass on the placed DEF | `make early`, 0958dc6 | met |
| Received to cancelled latency, at most 4 cycles | 3 cycles | bench `workload`, `spacing` | met |
| Output interval at the full input rate, at most 4 cycles | 4 cycles | bench `workload` | met |
| LMS loop, at most 12 cycles | update written by edge 7; RTL assertion in every run | bench, all runs | met |
| L outline, box 2:1, notch 40% x 40% | box 2,360 x 1,180 um, L of 2.339 mm2, polygon die | `make check-floorplan`, 497b784 | met |
| Utilization 52% at RTL freeze | 52.2% of the L (synthesized cells and macros); 57.4% placed | `runs/placement.rst` | met |
| Pin edges, layers, revision B strip | floorplan check passes | `make check-floorplan` | met |
| About 32,000 cells, `DENSE_TAPS` 6 to 10 | 57,705 at 6 taps (nearest), 58,669 at 8 | `runs/first_synthesis.rst`, a9447ce | **open** |
| Static IR drop 3% per rail | not measured yet | | open |
| Routed DRC, LVS, antennas | not signed off yet | | open |
| Equivalence, placed netlist to RTL | proved equivalent | `make equivalence` in CI | met |
| Coverage, mutants | lines 99.4%, branches 99.1%; mutants 27 of 30, control 16 of 20 | sign-off `coverage,mutants`, 415c068 | met |
| Gate-level bench, synthesized netlist | all 12 runs from three random starts and all ones | sign-off `gatesim`, 415c068 | met |

## Status

Closed: the specification and interface, the bit-exact reference model and its
generated cases, the RTL of every unit, the self-checking bench (12 runs, all
passing in about 6 s of simulation), the four-state check, constraints for both
modes, synthesis, the L floorplan with its SRAM rows, pins, revision B strip and
power grid, scan insertion with eight chains, placement at the clock, and CI.

Open:

- Cell count. The design has 57,705 cells at six dense taps, 80% over the
  statement's estimate. The single-cycle multipliers map to about 1,400 cells
  each against the 850 the estimate assumed, and the Farrow's four-cycle
  latency needs a wide multiply-add. Three reductions were made (shared LMS
  update, three-multiply complex products, a two-cycle correlator multiplier).
- Clock tree, routing, GDS and the full sign-off run: in progress.
- Revision B (the ECO on the routed base) is not started.
- The tracker needs a dense step exponent of 3 or more at six taps (review
  finding DR-16).

Open items of the sign-off stand in `signoff/pending`, each with its figure.

## Using the repository

Tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `scripts/run_ci.sh` | the test command of CI: model checks, sign-off's lock, design, bench and mutants, the flow through placement with its checks, equivalence, and sign-off's early checks on the placed design |
| `make place` | synthesis, floorplan, scan and placement into `build/loimaa/` |
| `make signoff` | every stage to GDS, the sign-off command, then the project's own checks |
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
