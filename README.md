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

Release 1.1 adds the output saturation count (`OUT_SAT_COUNT` at 0x0A) and
raises the `ID` version to 2. It is a functional ECO on the routed layout of
release 1.0, which `make` rebuilds from the repository's own history and
checks against its released SHA-256 before patching it. The patch is derived
from the synthesis of the 1.1 RTL (`scripts/eco_patch`, `eco/loimaa.eco`) and
placed and routed by `flow/patch.tcl`; revision B 1.1 is revision B's ECO on
the patched base (`runs/release_1.1.rst`).

Both levels of release 1.1 are signed off. `make signoff SIGNOFF_FLAGS=--record` from a fresh clone of commit dc63c5c took 132 minutes at the default six threads. It rebuilt release 1.0 from the history to its released SHA-256, derived and applied the patch, and gave **SIGNOFF PASS** for `loimaa` (30 of 34 checks passed, the rest not applicable) and **SIGNOFF PASS** for `loimaa_revb` (29 of 34); all 13 of the project's own checks passed, the broken-chain run failing as it should. The figures below come from that run; `runs/signoff.csv` was recorded by it. The pending list is empty.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup
uncertainty. "Sign-off" is the level's full run named above.

| Target (specification) | Base `loimaa` | Revision B `loimaa_revb` | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns), setup | +0.2265 ns (typical +1.979, fast +2.579) | +0.3069 ns (typical +1.812, fast +2.474) | met |
| Hold at every corner, 0.05 ns uncertainty | +0.1088 ns (fast) | +0.1096 ns (fast) | met |
| Scan shift 50 MHz | setup +6.25 ns | setup +6.25 ns | met |
| Register port 25 MHz, asynchronous | 77 crossings proved by structure | 77 crossings | met |
| Port budgets, uncertainty, 5% derates | `sdc`, `constrained`, `exceptions` pass; port skew 0.297 ns | port skew 0.299 ns | met |
| Static IR drop, 3% per rail | 1.00% (12.0 mV) | 0.87% (10.4 mV) | met |
| Power, workload | 68.7 mW (clock 11.1 mW) | 69.3 mW (clock 11.0 mW) | recorded |
| Latency received to cancelled, at most 4 cycles | 3 cycles | 3 cycles | met |
| Output interval at the full rate, at most 4 cycles | 4 cycles | 4 cycles | met |
| LMS loop, at most 12 cycles | every weight written by edge 7; RTL assertion in every run | same RTL | met |
| Outline, box at most 2,785,000 um2 (goal) | 2,784,800 um2, L of 2.339 mm2 | same box, L of 2.228 mm2 | met |
| Utilization 52% at RTL freeze, about 55% in revision B | 52.2% of the L from synthesis at release 1.0; the patch adds 206 cells | 54.8% from synthesis at release 1.0 | met |
| Release 1.0 rebuilt as released | final DEF SHA-256 0153ce6c9d47 (`make start`) | | met |
| Release 1.1: no base cell moves, removed cells only where listed | `frozen` passes (ports, pins, pin order, outline, placement, clock tree); cells moved 0, removed 0, added 206 | | met |
| Release 1.1: only touched nets routed again | 363 nets rerouted, 91 of them base nets that the patch did not touch | | not met (see Status) |
| Release 1.1: patched layout equal to the 1.1 RTL | `make equivalence-patch` proves it equal to the 1.1 synthesis; `equiv` (against the patched 1.0 netlist) and `rtl` pass | `make equivalence-revb` proves it equal to the base 1.1; `equiv` and `rtl` pass | met |
| Release 1.1: keep the 1.0 margins (setup +0.2271 / +0.2777 ns, hold +0.1083 / +0.1038 ns) | setup +0.2265 ns, hold +0.1088 ns | setup +0.3069 ns, hold +0.1096 ns | hold met; base setup 0.6 ps short (see Status) |
| Revision B: notch edge at 0.5 H, no macro, clock cell or row in the strip, rx pins in order, other pins unmoved | | `make check-floorplan-revb` passes; `frozen` passes (ports, logic, clock tree, pin order, pins but `rx_*`) | met |
| Revision B: at most 15% of instances move | | 6.19% of every instance, 3.92% without fill (`runs/loimaa_revb_eco_report.txt`) | met |
| Power, workload, release 1.2: at most 85% of 1.1 | 1.1: 68.68 mW (release run of dc63c5c, equal on the rebuilt 1.1 at commit ae02d53); goal 58.37 mW; 1.2 not built | 1.1: 69.26 mW; goal 58.86 mW; 1.2 not built | open |
| Clock tree | latency 2.02 ns, skew 0.46 ns | latency 2.02 ns, skew 0.46 ns | met |
| About 32,000 cells (estimate), `DENSE_TAPS` 6 to 10 | 58,324 at 6 taps against the corrected planned size of 50,600 (+15%) | same netlist | met (see below) |
| DRC, LVS, routing, antennas | 0 markers, LVS clean, router markers 0 | the same | met |
| Coverage, mutants | lines 99.46%, branches 99.10%; mutants 93% of 30, control 85% of 20 | the same | met |
| Gate-level bench | the patched 1.0 synthesized netlist and the final netlist | the same | met |

The statement estimates about 32,000 cells. The design has 58,324 at six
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
moved-instance report, release 1.1's patch on the routed 1.0 layout with its
report, sign-off of both levels, hand-off views (`make views`) and CI.

Open or weak:

- Release 1.2, power recovery at unchanged function, is open and not built.
  Release 1.1 stays the signed-off release. Done so far: release 1.1 is
  rebuilt from its commit to both released final DEFs (`make release-1.1`,
  SHA-256 332abd876d3b and 323a291b94af), and sign-off of the rebuilt base
  gave SIGNOFF PASS with every figure of `runs/signoff.csv` equal; the power
  breakdown of release 1.1 by group, unit and kind, and the targets and power
  plan, are in the specification's Power section and `runs/release_1.2.rst`.
  The plan's review found seven faults, all open (`doc/design_review.rst`,
  RR-12 to RR-18). The correlator's running power on 1.1 is 79.15 mW (base)
  and 79.74 mW (revision B). Not done: the RTL's clock gates, the
  equivalence proof against 1.1, the 1.2 layouts and their sign-off, and the
  correlator's running power for 1.2.

- The base's setup margin is +0.2265 ns against release 1.0's +0.2271 ns,
  0.6 ps short of keeping it. The patch's wires beside the clock branch that
  launches the worst path add 0.1 to 1.0 fF of coupling there; three
  attempts and what limits them are in `runs/release_1.1.rst`. Hold
  (+0.1088 ns against +0.1083 ns) and revision B's margins are kept.
- The patch rerouted 91 base nets that it did not touch, which the
  router moved to make way for the patch's wires (`runs/loimaa_eco_report.txt`
  lists every rerouted net).
- Sign-off's `mutants` check draws from the RTL of each run. The recorded
  run (`make signoff` from a fresh clone of dc63c5c) drew from the 1.1 RTL:
  28 of 30 mutants were killed (93%) and 17 of 20 in control logic (85%).
  The five survivors are those that `tb/README.rst` lists, with why no legal
  stimulus reaches each and why the four that change only timing cannot be
  seen at the pins.
- The layout depends on the thread count; `runs/signoff.csv` is recorded from
  the default of six threads (`FLOW_THREADS`), and release 1.0 is always
  rebuilt at six.
- Both levels keep the design name `loimaa`, so a chip that uses both must
  rename one (`doc/integration.rst`).
- Sign-off's `rtl` check leaves 569 of 19,556 compare points (MAC
  accumulator bits) to 20,000 random cycles; the project's equivalence checks
  prove the patched layout against the 1.1 synthesis and the placed netlist
  against the RTL with `scan_en` low.
- Sign-off's DRC ran without the kit's extra rules (a release of over 10,000
  cells) and without metal density, and reads the SRAMs as black boxes. The
  other notes of the release reports are listed in `runs/revb.rst`.

## Releases

Each release is a commit of main, named here; the repository carries no tags.

- Release 1.0, commit 5bb2a10: both levels gave SIGNOFF PASS in the release runs (`signoff run signoff/NAME.toml --release`, 30 checks for `loimaa`, 31 for `loimaa_revb`), and again with version 1.6d of the sign-off command (`runs/revb.rst`).
- Release 1.1, commit 44ac738 (its records included; this line was added after it): `OUT_SAT_COUNT` at 0x0A and `ID` version 2, as a patch on release 1.0's routed layout. `eco/loimaa.eco` adds 195 cells and rewires 16 pins; on the layout the patch adds 206 cells with the scan enable, fan-out and hold buffers, moves and removes no base cell, and reroutes 363 nets (`runs/loimaa_eco_report.txt`). The release run of `make signoff` (commit dc63c5c) gave SIGNOFF PASS for `loimaa` and SIGNOFF PASS for `loimaa_revb`; the release runs on the same layouts gave SIGNOFF PASS with 31 and 30 checks (`runs/release_1.1.rst`).

- Release 1.2: not released. Its targets and power plan are written (specification, Power); the RTL and layouts are not built.

## Using the repository

Tools: the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3
with NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `scripts/run_ci.sh` | the test command of CI: model checks, sign-off's lock, design, bench, coverage and mutants, revision B's lock and design, the flow through placement with its checks, equivalence, and sign-off's early checks of both levels on the placed design |
| `make start` | release 1.0 from commit 5bb2a10 of the history into `build/release_1.0/`, its final DEF checked against the released SHA-256 |
| `make release-1.1` | release 1.1 from commit 44ac738 into `build/release_1.1/`, both final DEFs checked against the released SHA-256 |
| `make power-breakdown` | power by unit and kind from a level's sign-off run (`POWER_RUN`) and routed netlist |
| `make place` | synthesis, floorplan, scan and placement of the RTL into `build/loimaa/` |
| `make backend` | the 1.1 patch on release 1.0's routed layout, final views and GDS (`PATCH_START=` routes the base from its own placement instead) |
| `make equivalence-patch` | proves the patched layout's netlist equal to the 1.1 synthesis, scan held off |
| `make revb` | revision B: the ECO on the routed base into `build/loimaa_revb/` |
| `make signoff` | releases 1.0 and 1.1 rebuilt, both levels to GDS, the sign-off command on each, the hand-off views, then the project's own checks on both; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final views, the 1.1 patch and revision B's ECO |
| `eco/` | the 1.1 patch, written by `scripts/eco_patch` |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table, records and layout pictures |
| `tools/` | everything specific to the tools, with their versions |
