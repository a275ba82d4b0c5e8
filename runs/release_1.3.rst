Release 1.3: register port and status repairs
=============================================

Release 1.3 repairs three faults in the RTL of release 1.2 and states the
documents' rules where a reader had to guess. Two faults were in the register
port: a reset during a transfer could make the core execute the access twice.
The third set ``STATUS.wrapped`` and ``STATUS.recentred`` six samples before
their change applied. The base is synthesized and laid out anew from the 1.3
RTL with the flow and floorplan of release 1.2, and revision B is its ECO.
This record holds the causes and fixes, the bench's new tests, the layout and
the sign-off of both levels.

The faults
----------

``rst_n`` during a transfer. The front end's request flag was cleared only
by ``reg_req`` falling or by the front end's own reset. A transfer that a core
reset cut stayed requested, and as the core left reset its request
synchronizer passed the flag on and the core executed the access again,
because its record of the first execution had been reset with it. A host that
lowered ``reg_req`` two to four ``reg_clk`` edges after a ``reg_ack`` that rose
inside the reset's first two edges found a ``TRACK`` write of 0x77 in force
after the reset, and with four edges the second execution's acknowledge
reached the next transfer.

``reg_rst_n`` during a transfer. After the front end's reset its accept term
reduced to ``reg_req``, so a request that the host held through the reset
(it had no acknowledge) was taken again, and the core executed it a second
time about ten samples after the first.

Status bits. The sample control resolves a tracker step or a re-centring into
the lead sample, seven samples ahead of the last capture, and raised
``ev_wrapped`` and ``ev_recentred`` there. ``DELAY`` is read from stage 1 of
the sample pipeline, so in a pause ``STATUS.wrapped`` read 1 from
``rx_index`` 458 while ``DELAY`` still read the old values until 464.

The fixes
---------

The front end now keeps a record that the present high phase of ``reg_req``
was taken. The record has no reset and clears on the first ``reg_clk`` edge
with ``reg_req`` low, so neither reset lets a held request in again. The
request flag drops once the front end sees the core in reset, and a request
is taken only while the front end sees the core active, so a request raised
while the core is in reset waits for it (commit 159ba35, ``rtl/reg_port.sv``).
The wrap and re-centring flags now travel down the sample pipeline with their
sample, and the events rise as stage 1 takes it (``rtl/sample_control.sv``).
The synthesized design has 15 more registers (6,037).

A request that ``reg_rst_n`` meets before the front end's first ``reg_clk``
edge after ``reg_req`` rises has not been taken, and it waits like one raised
during the reset. The bench's first version of ``held_port`` counted such a
request, held and executed after the reset, as a fault (7 of 414 points of
each sweep). A front end that detected the rise of ``reg_req`` with two flops
was tried in its place and behaved the same in every run, since no front end
can tell a request raised just before the reset's assertion from one raised
during the reset. The one-flop record was kept, and the interface now says
which requests a reset ends and that the host ends its transfer for certain
by lowering ``reg_req`` while ``reg_rst_n`` is low or on the first edge after
it rises (*Loimaa-ICS interface*, Register port).

The bench
---------

The bench's new tests are described in its README (held requests and the
``status_events`` case). They run inside three of the twelve runs that
sign-off allows: ``+held_core=1`` after the reset run, ``+held_port=1`` after
the reset sweep, and ``status_events`` after the register run. A first
version with three runs of their own failed sign-off's ``design`` check on
fifteen runs.

==========================================  ==============================  ==========
Run                                         Release 1.2 RTL                 1.3 RTL
==========================================  ==============================  ==========
``+test=resets +seed=1 +held_core=1``       BENCH FAIL, 466 errors          BENCH PASS
``+test=reset_sweep +seed=2 +held_port=1``  BENCH FAIL, 693 errors          BENCH PASS
``+test=registers +then=status_events``     BENCH FAIL, 12 errors           BENCH PASS
==========================================  ==============================  ==========

The first errors on release 1.2's RTL:

.. code-block:: text

   write held through rst_n 0 cycles in, released 2 edges later, phase 0:
     register 0x04 reads 00000077, expected 00000020 (mask 000000ff)
   clear held through reg_rst_n 2 cycles in, released 4 edges later, phase 0:
     OUT_SAT_COUNT reads 0, not 1 (executed once) nor 3 (dropped)
   command 33: register 0x06 reads 00000040, expected 00000000 (mask 00000f7f)
     after 458 samples

Every other run passes on both RTLs, the four-state check passes from three
seeds, and the model's tests pass (44). The model already set the two status
bits at the right sample but refused a read at the sample where a change
applies; it now allows it, and every earlier case regenerates byte for byte.

The documents
-------------

Besides the port's rules, the specification now states exactly when a second
write to a register replaces the first (by ``rx_index`` m + 9 for a first
write at m), when reads show the correlator's report, when ``CORR`` is read,
which ``SIDE`` values a ``DELAY`` write restores, the clear of ``corr_en`` at
the report sample, the update of a side tap outside the window, the first
segment's saturation, reads while the streams run and the first sample after
``rst_n``. The interface adds the bits outside the listed fields, ``WSIDE``'s
format and ``SIDE[31]``'s timing; the integration notes give ``ID`` as
0x4C490602.

The ``STEP`` ranges were derived at six dense taps. ``model/step_ranges.py``
runs the model at 6 to 10 taps (915 runs, 11 minutes at four jobs,
``step_ranges.txt``). At seven taps a dense exponent of 6 lags the fastest
drift by more than one sample in 8 of 12 runs and misses the bench's follow
rule in 8, so the interface gives 3 to 5 there. The same runs do not
reproduce two figures of the six-tap derivation, and the interface keeps the
derived ranges (see Not done).

Layout
------

The base is built by ``make backend`` from the 1.3 RTL with the flow of
release 1.2, unchanged, at six threads: synthesis, the 1.1 floorplan, scan,
placement, the clock gates' trees, routing and repair, then revision B's ECO
on it. Synthesis gives 60,786 cells, 6,037 of them registers (1.2: 60,860 and
6,022); the base took about six minutes to its GDS and revision B four more.
The first timing runs on these layouts (``--only timing``) gave setup +0.401
ns and hold +0.141 ns on the base, and +0.413 and +0.137 ns on revision B,
so no further layout run was needed. The clean run rebuilt the same base,
final DEF SHA-256 cce5f9a17f40 in both.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 43c2e4d
(112 minutes at six threads, beside other runs) rebuilt release 1.0
(0153ce6c9d47) and release 1.1 (332abd876d3b, 323a291b94af) to their hashes,
built the base (final DEF SHA-256 cce5f9a17f40) and revision B
(a893d73bfbbb), and wrote ``runs/signoff.csv``. Its verdicts
(``release_1.3_signoff.txt``, written by ``scripts/verdict_lines`` from the
logs):

* ``loimaa``: SIGNOFF PASS, 29 passed (``lock`` not applicable in a clone),
  every goal met.
* ``loimaa_revb``: SIGNOFF PASS, 29 passed, every goal met; ``frozen``
  passes on all six items, the clock tree included.

No check of the sign-off command is on the pending list. Of the 13 own
checks, 12 passed: releases 1.0
and 1.1, the base's floorplan check, the clock reports (4,536 of 6,037 flops
behind 64 clock gates), scan shift on both levels (eight chains, the longest
852 flops) and the broken chain failing as it should, the four-state check,
the cell count, ``equivalence-revb`` and ``check-views`` (both levels' views
built and checked). One failed: ``check-floorplan-revb`` (utilization of
revision B's final DEF 65.1%, above the check's 52.5 to 63.0%), a listed
miss, which ``signoff/pending`` lists under its own key with that figure
(the row was added after the release runs; the command leaves rows of other
keys to the project). The run's make exits nonzero for that check alone.

Two commits after it change the bench alone. Sign-off's mutant draw on the
1.3 RTL kept release 1.2's six survivors; the one in the sample control's
pending-write block moves tap 1's landing sample on a ``SIDE1`` write, and
the ``status_events`` case now catches it with a ``SIDE1`` write that no
other write follows (commits ec82631 and 6605894, *The bench* above). The
release runs (``signoff run signoff/NAME.toml --release``) were made on the
working checkout at commit 6605894, on the same final DEFs: SIGNOFF PASS for
``loimaa`` (31 passed) and for ``loimaa_revb`` (31 passed). Their mutant draw
caught 27 of 30 (90%) and 18 of 20 in control logic (90%, against 85% in the
clean run); the five survivors are release 1.2's others, four of them 1.1's.
``signoff lock`` in the working checkout: LOCK PASS.

====================================  ===========================  =============  =======================
Figure                                1.2 base / B                 1.3 base       1.3 revision B
====================================  ===========================  =============  =======================
Power, workload (goal 58.37 / 58.86)  49.56 / 49.85 mW             49.74 mW       49.89 mW
Correlator running (``corr_static``)  61.20 / 61.50 mW             61.41 mW       61.57 mW
Setup, slow (goal +0.227 / +0.278)    +0.3785 / +0.4040            +0.4014        +0.4132
Hold, fast (goal +0.108 / +0.104)     +0.1465 / +0.1435            +0.1406        +0.1366
Static IR drop                        0.44% / 0.50%                0.45%          0.59%
Clock latency, skew (sign-off)        2.44 / 2.45, 1.09 / 1.11 ns  2.40, 1.07 ns  2.40, 1.08 ns
Port skew                             0.178 / 0.173 ns             0.262 ns       0.259 ns
Synthesized cells (ceiling 64,000)    60,860                       60,786         60,786
Cell area                             1,010,603 um2                1,016,899 um2  1,018,111 um2
Wire length                           3,603,275 um                 3,604,354 um   3,577,135 um
Moved share (at most 15%)             3.95% (6.61%)                               3.71% (5.92% with fill)
====================================  ===========================  =============  =======================

The correlator's figures come from ``signoff run signoff/loimaa_corr.toml
--only power`` on the working checkout's layouts, whose final DEFs equal the
clean run's. Port skew rose from 0.178 to 0.262 ns in the new layout, within
sign-off's limit of 0.5 ns; the chip's budgets count from the mean arrival
(integration notes, Clocks and timing). ``frozen`` passes on the base against
release 1.1's final DEF (ports, pins, pin order, outline), and on revision B
against the base 1.3's (ports, logic, clock tree, pin order, and pins but the
received ones). ``equiv`` and ``rtl`` pass on both.

CI (``.ci/run`` with an empty ``HOME``) on a fresh clone of commit 43c2e4d:
8 of 8 steps passed (786 seconds of steps). The same on a fresh clone of
commit c4414d2, whose code and bench are those of the release runs: 8 of 8
(736 seconds of steps), and on a fresh clone of commit 9dae953, with the
pending row: 8 of 8 (709 seconds of steps).

Not done
--------

* The proof of release 1.2's synthesis against 1.1's (``make
  equivalence-1.1``) holds for commit a50c39d and is no longer part of ``make
  signoff``. No proof compares the 1.3 synthesis with 1.2's outside the
  changed modules; sign-off's ``equiv`` and ``rtl`` compare the layouts with
  the 1.3 RTL, and the bench judges the change.
* A request that ``reg_rst_n`` meets before the front end's first edge waits
  and is executed after the reset if the host holds it. A host that lowers
  ``reg_req`` while such a request is in flight abandons it, and its late
  acknowledge can answer the next transfer. The interface's rule for the
  host (lower ``reg_req`` while ``reg_rst_n`` is low or on the first edge
  after it) avoids that; the bench's ``held_port`` follows it and also holds
  such requests until their ``reg_ack``, but does not abandon one in flight.
* The front end's record of a taken request has no reset. After power-up it
  is unknown until ``reg_req`` is low at a ``reg_clk`` edge, which the
  interface requires before the first request; the four-state check starts
  with ``reg_req`` low and passes.
* ``status_events`` runs at six dense taps only; the ten-tap wrap was not
  simulated.
* The ``STEP`` runs do not reproduce two figures of the six-tap derivation:
  a dense exponent of 5 lags the fastest drift by 1.009 samples in 1 of 12
  runs (and misses the bench's follow rule three times in that run), and by
  the script's 10% settle measure the side weights settle within one
  correlator round at an exponent of 7 but not at 3. The interface keeps the
  derived ranges 3 to 6; the derivation's own runs are not in the
  repository.
* ``make check-floorplan-revb`` fails on its utilization window (65.1%), as
  in release 1.2 (65.0%); the check is left as it is.
* The layout depends on the thread count; every figure here is at six.
