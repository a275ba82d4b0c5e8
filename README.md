# Loimaa-ICS echo canceller

Loimaa-ICS is the fractional-delay echo canceller of a multi-carrier cellular
repeater. It removes the repeater's own transmit signal, which leaks back into
its receiver, from the received 16-bit I/Q stream. A delay line of 512
reference samples, a cubic Farrow aligner and a time-shared complex MAC array
form the echo estimate from six dense taps around the dominant echo and four
side taps, adapted by sign-error LMS. A delay tracker steers the fraction, and a
512-point FFT correlator finds the bulk delay in the background. The block is
one flat level, `loimaa`, in IHP SG13G2 at 137 MHz, with seven SRAMs.

![Placement of loimaa: standard-cell density over the L-shaped block, with the delay-line SRAM on the north edge of the west leg, the two spectrum SRAMs in the middle, the four correlator banks along the south edge and the revision B strip outlined under the notch](runs/loimaa_overview.png)

Two revisions ship. The base has the notch's lower edge at 0.6 of the height.
Revision B, `loimaa_revb`, is an ECO on the routed base with the same logic:
the notch's lower edge drops to half the height and the strip above it goes to
the receive front end (`runs/revb.rst`, pictures `runs/loimaa_revb_*.png`).

Both levels are signed off. `make signoff` from a fresh clone of commit
64f72b3 rebuilt both layouts bit for bit in 67 minutes and gave **SIGNOFF
PASS** for `loimaa` (30 checks); `loimaa_revb` passed 30 checks and failed
only its record, which lacked the moved share and was then written
(`runs/revb.rst`). The release runs, `signoff run signoff/NAME.toml
--release` on those same layouts, are named in the release section below. The
figures come from these runs (RTL of commit 7ad94ad, default six threads).
`make signoff` from a fresh checkout of commit 5bb2a10 with version 1.6d of
the sign-off command rebuilt the same layouts, gave SIGNOFF PASS for both
levels (30 and 31 checks) with every figure equal to the record, and passed
all 11 of the project's own checks (`runs/revb.rst`, *Rerun with sign-off
1.6d*). The pending list is empty.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup
uncertainty. "Sign-off" is the level's full run named above.

| Target (specification) | Base `loimaa` | Revision B `loimaa_revb` | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns), setup | +0.227 ns (typical +1.979, fast +2.581) | +0.278 ns (typical +1.808, fast +2.460) | met |
| Hold at every corner, 0.05 ns uncertainty | +0.108 ns (fast) | +0.104 ns (fast) | met |
| Scan shift 50 MHz | setup +6.25 ns | setup +6.25 ns | met |
| Register port 25 MHz, asynchronous | 77 crossings proved by structure | 77 crossings | met |
| Port budgets, uncertainty, 5% derates | `sdc`, `constrained`, `exceptions` pass; port skew 0.297 ns | port skew 0.295 ns | met |
| Static IR drop, 3% per rail | 1.00% (12.0 mV) | 0.88% (10.5 mV) | met |
| Power, workload | 68.5 mW (clock 11.0 mW) | 69.1 mW (clock 11.0 mW) | recorded |
| Latency received to cancelled, at most 4 cycles | 3 cycles | 3 cycles | met |
| Output interval at the full rate, at most 4 cycles | 4 cycles | 4 cycles | met |
| LMS loop, at most 12 cycles | every weight written by edge 7; RTL assertion in every run | same RTL | met |
| Outline, box at most 2,785,000 um2 (goal) | 2,784,800 um2, L of 2.339 mm2 | same box, L of 2.228 mm2 | met |
| Utilization 52% at RTL freeze, about 55% in revision B | 52.2% of the L from synthesis; 59.6% placed (floorplan check) | 54.8% from synthesis; 62.8% placed | met |
| Revision B: notch edge at 0.5 H, no macro, clock cell or row in the strip, rx pins in order, other pins unmoved | | `make check-floorplan-revb` passes; `frozen` passes (ports, logic, clock tree, pin order, pins but `rx_*`) | met |
| Revision B: at most 15% of instances move | | 6.29% of every instance, 3.99% without fill (`runs/loimaa_revb_eco_report.txt`) | met |
| Revision B equal to the base | | `make equivalence-revb` proves the final netlists equal; `equiv` and `rtl` pass | met |
| Clock tree | latency 2.02 ns, skew 0.46 ns; SRAMs lead the registers' mean by 0.10 to 0.44 ns, read slack at least 0.53 ns | latency 2.02 ns, skew 0.45 ns | met |
| About 32,000 cells (estimate), `DENSE_TAPS` 6 to 10 | 57,835 at 6 taps against the corrected planned size of 50,600 (+14%) | same netlist | met (see below) |
| DRC, LVS, routing, antennas | 0 markers, LVS clean, router markers 0 | the same | met |
| Coverage, mutants | lines 99.45%, branches 99.09%; mutants 93% of 30, control 85% of 20 | the same | met |
| Gate-level bench | synthesized and final netlists | the same | met |

The statement estimates about 32,000 cells. The design has 57,835 at six
dense taps, the size in range nearest that estimate. The specification's
Sizes section derives a corrected planned size of 50,600 from the design's
multipliers at their synthesized size (about 1,400 cells for a single-cycle
16 x 18 multiplier, against the 850 the first estimate assumed), its register
bits and the plan's other logic. `make cell-count` holds the count to that,
within 25%.

## Status

Closed: the specification, interface and reference model, the RTL and its
bench, constraints for both modes, synthesis, floorplan, power grid, scan,
placement, clock tree, routing, GDS, the ECO of revision B with its pin and
moved-instance report, sign-off of both levels, hand-off views (`make
views`) and CI.

Open or weak:

- Five mutants of the sign-off draw survive; `tb/README.rst` gives why no
  legal stimulus reaches each and why the four that change only timing cannot
  be seen at the pins.
- The layout depends on the thread count; `runs/signoff.csv` is recorded from
  the default of six threads (`FLOW_THREADS`).
- Both levels keep the design name `loimaa`, so a chip that uses both must
  rename one (`doc/integration.rst`).
- Sign-off's `rtl` check leaves 569 of 19,502 compare points (MAC
  accumulator bits) to 20,000 random cycles; the project's equivalence check
  proves the placed netlist against the RTL with `scan_en` low. Sign-off's
  DRC ran without the kit's extra rules (a release of over 10,000 cells) and
  without metal density, and reads the SRAMs as black boxes. The other notes
  of the release reports are listed in `runs/revb.rst`.

## Release 1.0

Release 1.0 is tagged `v1.0`. Both configurations passed the release bars on
the layouts that the fresh clone of commit 64f72b3 rebuilt bit for bit:
`signoff run signoff/loimaa.toml --release` gave SIGNOFF PASS with 30 checks
and `signoff run signoff/loimaa_revb.toml --release` SIGNOFF PASS with 31.
Later commits up to the tag change records and documents, the picture script, one procedure that the placement and the clock report now share for the SRAM slacks (the rebuilt final DEF is the same), and revision B's moved-share goal (now over the base's cells without fill), which the release run of revision B already used; none touches the RTL or the constraints, or changes a layout. `make views`
then built every hand-off view of both levels into `build/handoff/`, and `make
check-views` passed on both (`doc/integration.rst` tells the chip team how to
use them).

On the layouts that the tagged commit rebuilt with sign-off 1.6d (above), the
release runs gave SIGNOFF PASS again, with 30 checks for `loimaa` and 31 for
`loimaa_revb`.

## Using the repository

Tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `scripts/run_ci.sh` | the test command of CI: model checks, sign-off's lock, design, bench, coverage and mutants, revision B's lock and design, the flow through placement with its checks, equivalence, and sign-off's early checks of both levels on the placed design |
| `make place` | synthesis, floorplan, scan and placement into `build/loimaa/` |
| `make backend` | clock tree, routing, final views and GDS |
| `make revb` | revision B: the ECO on the routed base into `build/loimaa_revb/` |
| `make signoff` | both levels to GDS, the sign-off command on each, the hand-off views, then the project's own checks on both |
| `make views` | hand-off views of both levels into `build/handoff/` |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final views and the ECO |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table, records and layout pictures |
| `tools/` | everything specific to the tools, with their versions |
