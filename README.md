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

Release 1.1 added the output saturation count (`OUT_SAT_COUNT` at 0x0A) and
raised the `ID` version to 2, as a functional ECO on release 1.0's routed
layout (`runs/release_1.1.rst`). Release 1.2 recovers power at unchanged
function, footprint and pins: 63 clock gates in the RTL put 4,522 of the
6,022 flops behind a gate (761 in 1.1), and the base is synthesized and laid
out anew on the 1.1 floorplan, with revision B as its ECO on it
(`runs/release_1.2.rst`). Release 1.3 repairs the register port, whose
front end could make the core execute an access twice across a reset, and
sets `STATUS.wrapped` and `STATUS.recentred` at the sample where their change
applies; the base is laid out anew from its RTL on the same floorplan, with
revision B as its ECO on it (`runs/release_1.3.rst`). `make` rebuilds
releases 1.0 and 1.1 from the repository's own history and checks their
final DEFs against the released SHA-256.

Release 1.3 is commit 43c2e4d. On a fresh clone of it, `make signoff
SIGNOFF_FLAGS=--record` (112 minutes at the default six threads, beside other runs)
rebuilt releases 1.0 and 1.1 to their released SHA-256 and gave **SIGNOFF
PASS** for both levels: `loimaa` at 49.74 mW on the workload (goal 58.37,
release 1.1 68.68), setup +0.401 ns against release 1.0's +0.227;
`loimaa_revb` at 49.89 mW (goal 58.86), setup +0.413 ns against +0.278.
Of the project's 13 own checks 12 passed in that run;
`check-floorplan-revb` failed on its utilization window (see Status). The
two commits after it add a test to the bench (ec82631, 6605894). The release
runs (`signoff run signoff/NAME.toml --release`) on that checkout and the
same layouts gave SIGNOFF PASS for both levels (31 checks each). Later
commits add records and documents only.

## Targets and results

Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of setup
uncertainty. Figures come from each level's run in the clean `make signoff`
of commit 43c2e4d (`runs/signoff.csv`, `runs/release_1.3_signoff.txt`)
unless a cell names another check. The correlator's figures come from
`signoff run signoff/loimaa_corr.toml --only power` on the same final DEFs
(base cce5f9a17f40, revision B a893d73bfbbb).

| Target (specification) | Base `loimaa` | Revision B `loimaa_revb` | Status |
|---|---|---|---|
| Core clock 137 MHz (7.299 ns), setup | +0.4014 ns (typical +1.830, fast +2.500) | +0.4132 ns (typical +1.826, fast +2.498) | met |
| Power, workload, at most 85% of release 1.1 (goal since 1.2) | 49.74 mW, goal 58.37 (1.1: 68.68 mW); clock 8.45 mW | 49.89 mW, goal 58.86 (1.1: 69.26 mW); clock 8.47 mW | met |
| Correlator running (`corr_static`), not above 1.1 | 61.41 mW (1.1: 79.15) | 61.57 mW (1.1: 79.74) | met |
| Keep release 1.0's margins (setup +0.227 / +0.278 ns, hold +0.108 / +0.104 ns) | setup +0.4014, hold +0.1406 ns | setup +0.4132, hold +0.1366 ns | met |
| Hold at every corner, 0.05 ns uncertainty | +0.1406 ns (fast) | +0.1366 ns (fast) | met |
| Scan shift 50 MHz | setup +7.39 ns | setup +7.39 ns | met |
| Register port 25 MHz, asynchronous | crossings proved by structure | the same | met |
| Port budgets, uncertainty, 5% derates | `sdc`, `constrained`, `exceptions` pass; port skew 0.262 ns | port skew 0.259 ns | met |
| Static IR drop, 3% per rail | 0.45% (5.4 mV) | 0.59% (7.1 mV) | met |
| Latency received to cancelled, at most 4 cycles | 3 cycles | 3 cycles | met |
| Output interval at the full rate, at most 4 cycles | 4 cycles | 4 cycles | met |
| LMS loop, at most 12 cycles | every weight written by edge 7; RTL assertion in every run | same RTL | met |
| Outline, box at most 2,785,000 um2 (goal) | 2,784,800 um2, L of 2.339 mm2 | same box, L of 2.228 mm2 | met |
| Release 1.1's footprint and pins | `frozen` passes against release 1.1's base (ports, pins, pin order, outline) | `frozen` against the base 1.3: ports, logic, clock tree, pin order and pins but `rx_*` pass | met |
| Function: the layouts are the 1.3 RTL | `equiv` and `rtl` pass; the bench's held-request and status runs fail on release 1.2's RTL and pass on 1.3's | `make equivalence-revb` against the base 1.3; `equiv` and `rtl` pass | met |
| Flops behind a clock gate | 4,536 of 6,037 (75.1%), 1.1: 761 (12.6%) | the same | recorded |
| Releases 1.0 and 1.1 rebuilt as released | final DEF SHA-256 0153ce6c9d47 (1.0), 332abd876d3b and 323a291b94af (1.1) | | met |
| Revision B: notch edge at 0.5 H, no macro, clock cell or row in the strip, rx pins in order, other pins unmoved | | `frozen`'s pins and pin order pass; `make check-floorplan-revb` finds these met but fails on its utilization window (65.1% against 52.5 to 63.0%, see Status) | met; the project's check misses |
| Revision B: at most 15% of instances move | | 3.71% without fill, 5.92% of every instance (`runs/loimaa_revb_eco_report.txt`; sign-off's own count 3.73%) | met |
| Clock tree | latency 2.40 ns, skew 1.07 ns (sign-off), with the aligner's skew on purpose | latency 2.40 ns, skew 1.08 ns | met |
| About 32,000 cells (estimate), `DENSE_TAPS` 6 to 10 | 60,786 at 6 taps against the corrected planned size of 50,600 (+20%); ceiling 64,000 | same netlist | met (see below) |
| DRC, LVS, routing, antennas | 0 markers, LVS clean, router markers 0 | the same | met |
| Coverage, mutants | lines 99.49%, branches 99.18%; mutants 90% of 30, control 85% of 20 in the clean run; with the bench of 6605894 (release runs) 90% and 90% (18 of 20) | the same | met |
| Gate-level bench | the synthesized and the final netlist | the same | met |

The statement estimates about 32,000 cells. The design has 60,786 at six
dense taps (58,324 before release 1.2's clock gates), the size in range nearest that estimate. The specification's
Sizes section derives a corrected planned size of 50,600 from the design's
multipliers at their synthesized size (about 1,400 cells for a single-cycle
16 x 18 multiplier, against the 850 the first estimate assumed), its register
bits and the plan's other logic. `make cell-count` holds the count to that,
within 25%.

## Status

Closed: the specification, interface and reference model, the RTL and its
bench, constraints for both modes, synthesis, floorplan, power grid, scan,
placement, clock tree, routing, GDS, the ECO of revision B with its pin and
moved-instance report, release 1.1's patch, release 1.2's clock gates,
release 1.3's register port and status repairs with their layouts, sign-off
of both 1.3 levels, hand-off views (`make views`) and CI.

Open or weak:

- The register port takes a request that `reg_rst_n` meets before the
  front end's first `reg_clk` edge after `reg_req` rises as one raised after
  the reset. A host that holds such a request past the first edge after the
  reset gets it executed once, with its own `reg_ack`; one that lowers
  `reg_req` later, while that request is in flight, can have its late
  acknowledge answer the next transfer. The interface therefore tells the
  host to lower `reg_req` while `reg_rst_n` is low or on the first edge after
  it. The front end's record of a taken request has no reset, so after
  power-up `reg_req` must be low at one `reg_clk` edge before the first
  request (`runs/release_1.3.rst`).
- The `STEP` ranges were derived at six dense taps. `model/step_ranges.py`
  (`runs/step_ranges.txt`) confirms the seven-tap limit that the interface
  now gives, but does not reproduce two six-tap figures: a dense exponent of
  5 lags the fastest drift by 1.009 samples in 1 of 12 runs, and the side
  weights settle within one correlator round at an exponent of 7 by the
  script's 10% measure. The interface keeps the derived ranges; this is open.
- The clock skew that sign-off reports (1.07 and 1.08 ns) includes the
  aligner's skew on purpose. The ECO keeps the base's clock tree cell for
  cell: the tree's cells are fixed while its routed repair runs
  (`runs/release_1.2.rst`, Layout attempts).
- The project's floorplan check of revision B (`make check-floorplan-revb`)
  fails: cells and macros fill 65.1% of revision B's L in its final DEF (clean
  run of 43c2e4d), above the check's window of 52.5 to 63.0%. The gates'
  trees, skew and hold buffers and repair raised the final cell area from
  968,269 um2 (1.1) to 1,018,111 um2. The check is left as it is and listed
  as a miss, with a row of its own in `signoff/pending`; the base's check, on
  its placement, passes.
- Sign-off's `mutants` check draws from the RTL of each run. The clean run
  of 43c2e4d drew 27 of 30 killed (90%) and 17 of 20 in control logic
  (85%), with the same six survivors as release 1.2. Four are 1.1's
  (`tb/README.rst`) and one sits in logic that no stimulus reaches. The
  sixth, in the sample control's pending-write block, is now killed by the
  `status_events` case (commit ec82631), and the release runs on that
  commit drew 27 of 30 (90%) and 18 of 20 in control logic (90%).
- Each gate's open cycles are counted (`make gate-openings`,
  `runs/gate_openings_1.2.txt`); the ring entries' gates open about twice
  as often as their entries change, and a narrower enable was not tried
  (design review RR-16).
- The layout depends on the thread count; `runs/signoff.csv` is recorded from
  the default of six threads (`FLOW_THREADS`), and releases 1.0 and 1.1 are
  always rebuilt at six.
- Both levels keep the design name `loimaa`, so a chip that uses both must
  rename one (`doc/integration.rst`).
- Sign-off's `rtl` check leaves 566 of 19,598 compare points (MAC
  accumulator bits) to 20,000 random cycles; the project's equivalence check
  proves the placed netlist against the RTL with `scan_en` low.
  `make equivalence-1.1`, which proved release 1.2's synthesis equal to
  1.1's, holds for the RTL of commit a50c39d and runs there; 1.3 changes the
  function, so `make signoff` no longer runs it.
- Sign-off's DRC ran without the kit's extra rules (a release of over 10,000
  cells) and without metal density, and reads the SRAMs as black boxes. The
  other notes of the release reports are listed in `runs/revb.rst`.

## Releases

Each release is a commit of main, named here; the repository carries no tags.

- Release 1.0, commit 5bb2a10: both levels gave SIGNOFF PASS in the release runs (`signoff run signoff/NAME.toml --release`, 30 checks for `loimaa`, 31 for `loimaa_revb`), and again with version 1.6d of the sign-off command (`runs/revb.rst`).
- Release 1.1, commit 44ac738 (its records included; this line was added after it): `OUT_SAT_COUNT` at 0x0A and `ID` version 2, as a patch on release 1.0's routed layout. `eco/loimaa.eco` adds 195 cells and rewires 16 pins; on the layout the patch adds 206 cells with the scan enable, fan-out and hold buffers, moves and removes no base cell, and reroutes 363 nets (`runs/loimaa_eco_report.txt`). The release run of `make signoff` (commit dc63c5c) gave SIGNOFF PASS for `loimaa` and SIGNOFF PASS for `loimaa_revb`; the release runs on the same layouts gave SIGNOFF PASS with 31 and 30 checks (`runs/release_1.1.rst`).

- Release 1.2, commit a50c39d (its records come in later commits): clock gates for power, at unchanged function, footprint and pins. The clean `make signoff` of that commit gave SIGNOFF PASS for `loimaa` (49.56 mW against 68.68 in 1.1, setup +0.378 ns) and for `loimaa_revb` (49.85 mW against 69.26, setup +0.404 ns), and the release runs on the same layouts gave SIGNOFF PASS (`runs/release_1.2.rst`). Its first build, commit 8632cb7, had missed revision B's setup margin, and that of commit 74e88f3 failed revision B's frozen clock tree.
- Release 1.3, commit 43c2e4d (its records come in later commits): the register port's repair for a reset during a transfer and the status bits set at their sample, laid out anew. The clean `make signoff` of that commit gave SIGNOFF PASS for `loimaa` (49.74 mW, setup +0.401 ns) and for `loimaa_revb` (49.89 mW, setup +0.413 ns). Commits ec82631 and 6605894 then add a bench test that catches one more mutant; the release runs on that checkout and the same layouts gave SIGNOFF PASS for both levels (`runs/release_1.3.rst`).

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
| `make gate-openings` | each clock gate's open cycles on the workload, from the same run |
| `make place` | synthesis, floorplan, scan and placement of the RTL into `build/loimaa/` |
| `make backend` | the base's clock tree, routing, final views and GDS |
| `make equivalence-1.1` | at commit a50c39d: proves the 1.2 synthesis equal to release 1.1's, register by register, clock gates read as enables |
| `make revb` | revision B: the ECO on the routed base into `build/loimaa_revb/` |
| `make signoff` | releases 1.0 and 1.1 rebuilt, both levels to GDS, the sign-off command on each, the hand-off views, then the project's own checks on both; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make views` | hand-off views of both levels into `build/handoff/` |
| `make scan-shift` | shifts a pattern through every scan chain of the routed netlist |
| `make clock-report` | skew and insertion delay at the registers, per clock and corner, and the flops behind a clock gate |
| `make cell-count` | cells by unit at 6, 8, 9 and 10 dense taps |
| `make fourstate` | no output is unknown after reset, in four-state simulation |
| `python3 model/gen_cases.py` | regenerates the bench's cases from the model |
| `python3 model/step_ranges.py` | the `STEP` ranges at 6 to 10 dense taps, from runs of the model (`runs/step_ranges.txt`) |

`build/` holds every result and is never committed.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | the bit-exact reference model, the case generator and its checks |
| `tb/`, `tests/cases/` | the bench and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, final views, revision B's ECO, and the rebuilds of releases 1.0 and 1.1 |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | the run table, records and layout pictures |
| `tools/` | everything specific to the tools, with their versions |
