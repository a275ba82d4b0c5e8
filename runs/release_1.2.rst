Release 1.2: power recovery
===========================

Release 1.2 lowers the workload's power by at least 15% on both levels at
unchanged function, footprint and pins. This record holds the measurement of
release 1.1, the RTL's clock gates, the layout's attempts, and the sign-off
of both 1.2 levels.

Release 1.1 rebuilt
-------------------

``make release-1.1`` takes commit 44ac738 from the history into
``build/release_1.1/src`` and builds both levels at six threads (about six
minutes, release 1.0 included). Both final DEFs came out as released:

=================  ===================  ==================
Level              Final DEF SHA-256    Release run of 1.1
=================  ===================  ==================
``loimaa``         332abd876d3b         332abd876d3b
``loimaa_revb``    323a291b94af         323a291b94af
=================  ===================  ==================

``signoff run signoff/loimaa.toml`` in the rebuilt tree gave SIGNOFF PASS (31
passed; lock, levels and faults not applicable, since the tree has no locked
copy beside it) in 60 minutes. Every figure that release 1.1 recorded for
``loimaa`` in ``runs/signoff.csv`` came out equal: power 68.676 mW, setup
+0.226452 ns, hold +0.10878 ns, wire length 3,668,383 um, cell area 964,622
um2, 59,847 synthesized cells, 36,872 timed endpoints. The same run on the
rebuilt revision B was started at the end of this session and had not
finished when the first part of this record was written; run again in full
later (81 minutes at four threads beside other runs), it gave SIGNOFF PASS (30 passed) with
every recorded figure of ``loimaa_revb`` equal: power 69.256 mW, setup
+0.30686 ns, hold +0.10956 ns, wire length 3,672,000 um, cell area
968,270 um2, moved share 0.039236.

The correlator running
----------------------

The workload stops the correlator, so its running power is judged apart, on
the bench's ``corr_static`` run (``CTRL`` = 0x1F), by ``signoff run
signoff/loimaa_corr.toml --only power`` with ``-D results=`` naming the
rebuilt 1.1 layout (and ``-D level=loimaa_revb`` for revision B). This is the
bar that release 1.2 must not exceed:

=================  ==========  =====================================
Level              1.1 (mW)    Note
=================  ==========  =====================================
``loimaa``         79.15       FFT engine 5.74 mW, banks 2.34 mW,
                               SRAMs 5.57 mW, clock 13.13 mW
``loimaa_revb``    79.74       FFT engine 5.74 mW, banks 2.35 mW,
                               SRAMs 5.57 mW, clock 13.08 mW
=================  ==========  =====================================

Where the power goes
--------------------

``make power-breakdown POWER_RUN=build/release_1.1/src/build/signoff/loimaa
RESULTS=build/release_1.1/src/build/loimaa`` on that run. The instance
table's sum equals sign-off's figure (68.676 mW). Sign-off's groups:

===============  ========  ======
Group            mW        Share
===============  ========  ======
Internal         45.242    65.9%
Switching        23.421    34.1%
Leakage          0.013     0.0%
Clock            11.055    16.1%
Sequential       32.721    47.6%
Combinational    21.628    31.5%
Macro            3.272     4.8%
===============  ========  ======

By unit, with the flattened logic assigned to the registers it feeds:

====================  ========  ======  =======
Unit                  mW        Share   Cells
====================  ========  ======  =======
MAC array             18.442    26.9%   18530
delay line            13.194    19.2%   11062
clock tree            11.053    16.1%   1024
tap weights           6.671     9.7%    6063
canceller datapath    6.056     8.8%    4139
aligner               5.094     7.4%    10707
sample control        4.660     6.8%    3867
delay tracker         1.642     2.4%    2505
register file         0.915     1.3%    1523
register port         0.536     0.8%    608
correlator banks      0.227     0.3%    2004
output ports          0.111     0.2%    177
FFT engine            0.042     0.1%    6292
correlator control    0.021     0.0%    457
core reset            0.012     0.0%    10
====================  ========  ======  =======

By kind:

==============  ========  ======  =======
Kind            mW        Share   Cells
==============  ========  ======  =======
Flops           32.721    47.6%   6022
Other logic     13.643    19.9%   42091
Clock buffers   11.053    16.1%   1024
Multipliers     7.984     11.6%   19823
SRAMs           3.272     4.8%    7
Clock gates     0.002     0.0%    1
==============  ========  ======  =======

A flop costs about 5 uW in its clock pin whether or not its data moves: the
delay line's side-stream entries, whose Q pins toggle in 4% of cycles, take
4.97 uW each, and the sample control's staged registers, which never change on
the workload, 5.84 uW. The correlator's 762 flops behind its gate take
0.04 uW each. Of the other 5,260, nearly all have a load enable. Among the
rest of the table, 8,966 setup repair buffers take 5.8 mW, the delay line's
SRAM 3.24 mW, and 544 hold buffers 0.06 mW. The specification's Power section
turns these into the plan, largest cause first.

The RTL's clock gates
---------------------

Commit 609b898. Each gate is an instance of ``clock_gate`` (the kit's
``sg13g2_slgcp_1``, test enable on ``test_mode``) in front of a register
group, with an enable that is true in every cycle in which a register of the
group can change; each register keeps its own load condition behind the gate,
so it holds the value it holds in 1.1 in every cycle. Every enable also opens
while the unit's reset is low: the simulator applies an asynchronous reset
only at an edge, and without that term gated flops with a nonzero reset value
kept their random start values and the bench failed.

==================================  =====  ================================================
Unit                                Gates  Registers behind them
==================================  =====  ================================================
Delay line                          36     ring data of each bulk and side entry, shift
                                           register, even sample
Canceller, tap weights, aligner     11     queue, window, histories, update controls,
                                           four weight groups, aligner's held values,
                                           multiplier and results
Sample control, tracker, reg file   16     stage registers (gated only where a stage
                                           differs), writes, rounding, map, status, read
                                           data, tracker snapshot and sums
==================================  =====  ================================================

Free stay the MAC array (busy in about 92% of slots), the delay line's ring
states and pointers, and the registers at the ports: the received and
reference input registers and the output register (design review RR-15).
``make clock-report`` counts 4,522 of 6,022 flops behind 64 gates (75.1%)
on the 1.2 base, against 761 behind one gate (12.6%) on the rebuilt 1.1
base. Synthesis gives 60,860 cells against 59,847 for 1.1 (the ceiling is
64,000).

Function unchanged
------------------

* ``make equivalence-1.1``: the 1.2 synthesis against release 1.1's
  (``build/release_1.1/src/build/loimaa/1_synth.v``), registers paired by
  name, each gate read as the enable of its flops. EQUIVALENT, mode strict,
  no compare point left out. 1.2 makes no register hold another value and
  changes no SRAM pin in any cycle, so no assertion of the kind that the
  order names was needed. With the tool's pulse rule on, the run gave no
  answer (exit 2, ``tools/README.rst``); it is off, as for the proofs against
  the RTL. A copy with one gate's enable tied low failed (exit 1).
* The locked bench on the 1.2 RTL (``signoff run ... --only
  lock,design,bench,coverage,mutants``): lock, design, 16 of 16 bench runs,
  coverage and both mutant bars pass. The draw's six survivors:

  =================================================  =========  ===============================================
  Survivor                                           Logic      Why it survives
  =================================================  =========  ===============================================
  ``correlator.sv:122``, ``delay_line.sv:206``,      1.1's      The survivors that the bench's README lists
  ``:207``, ``:218``                                            for 1.1, at their new line numbers.
  ``delay_line.sv:70``, bit 2 of                     new        It sits in the ring wrap for slots of 30 and
  ``slot - 3 * BULK_DEPTH`` stuck at 1, in the                  more, which the allocation gate's index (tail
  logic of ``bulk_alloc``                                       at most 9, plus at most 3) never reaches; no
                                                                stimulus reaches it.
  ``sample_control.sv:521``, ``side_wr[1]``          new        Inside the gated write block the inverted
  inverted                                           (gated)    condition acts only while another register
                                                                write opens the gate; it then retags stream 1's
                                                                pending side offset with the later write's
                                                                tag, so the offset applies a few samples later.
                                                                A legal write sequence reaches it; the locked
                                                                bench does not look at when a side offset
                                                                applies. A weakness of the bench, listed here.
  =================================================  =========  ===============================================

Layout attempts
---------------

Each was judged at the tree stage or on sign-off's slack and power subsets
before the next; runs are named by their output folder.

#. Gate copies at the leaves, as the plan had it: copies whose eight flops
   spread drove them with 0.6 to 1.6 ns of slew at the slow corner, with
   placement parasitics, far above the clock limit (the kit has one gate
   size). Dropped before routing.
#. A tree behind each gate, all trees in one call of the tree builder: gated
   flops came 0.4 to 1.0 ns after the free ones, and setup after repair read
   -0.59 ns. The builder balances a gate only against trees that exist when
   it builds the tree that feeds it.
#. The gates' trees first, then the free tree: the free tree feeds each gate
   earlier by the time behind it. Routed and judged by sign-off (``try1``):
   49.39 mW, setup +0.319 ns, hold +0.071 ns in shift mode on a scan hop from
   a free flop into a gated one.
#. The gated trees limited to ``sg13g2_buf_8`` (``try2``): 49.35 mW and
   setup +0.261 ns; the tree builder still sized 829 of its cells to
   ``buf_16``. Not kept.
#. Hold margin 0.12 ns in repair (``try3``): hold +0.104 ns, still short of
   +0.108; then 0.04 ns more hold uncertainty on gated flops' clock pins
   (``try4``): setup +0.309 ns, hold +0.133 ns. Its full sign-off passed every
   check but ``record``, whose figures were still 1.1's.
#. Revision B's ECO on that base missed setup by 0.45 ns: the aligner's
   multiplier cone lies partly in the strip, and folded down it came out
   0.9 ns slower. Tried in turn: more rounds of sizing and buffering with more
   area allowed (no gain); the strip's cells placed again by wire length from
   their folded places (-0.02 ns); a band of cells under the strip moved with
   them (-0.02 ns at a moved share of 10.2%); the repair with every move
   (-0.02 ns); a base with the whole strip blocked (base setup fell to
   +0.065 ns at sign-off); 0.4 ns more setup uncertainty on the aligner's
   flops in the base (revision B -0.08 ns); a placement region keeping the
   aligner out of the strip (the placer refused it, GPL-0301). Kept: the
   placement again by wire length in the ECO, and in the base the aligner's
   result gate takes its clock 0.51 ns late through five buffers, since the
   results' onward paths have over 4 ns: revision B then came to +0.25 ns
   at the router's estimate and +0.183 ns at sign-off (commit 8632cb7).
#. Revision B's margin, closed after that commit (commit 13966c5). The paths
   were read on both levels of 8632cb7 with sign-off's slow parasitics:
   every endpoint under +0.3 ns on revision B was in the aligner's Q
   channel, from the held fraction, the multiplier and the operand's lower
   bits into the operand's upper bits and the results, which had lost 0.17
   to 0.4 ns against the base where their cone had crossed the strip. The
   same paths' onward slack was over 0.7 ns (operand's upper bits) and over
   4 ns (results). In ``build/s1`` to ``build/s4``, each laid out from the
   placement to revision B and judged by sign-off's timing alone
   (``--only timing``, about nine minutes a level):

   ===========================================  ==============  ==============
   Run                                          Base setup      Rev. B setup
   ===========================================  ==============  ==============
   ``s1``: results 0.65 ns late, Q operand      +0.204          +0.202
   bits 13 to 20 0.25 ns late
   ``s2``: as ``s1``, and the router's          +0.332          +0.226
   extraction at sign-off's corner
   capacitance, routed repair to 0.30 ns
   ``s3``: results 0.85 ns late, Q operand      +0.388          +0.314
   bits 8 to 20 0.45 ns late
   ``s4``: results 1.0 ns late (kept)           +0.378          +0.392
   ===========================================  ==============  ==============

   ``s1`` cured the aligner but lost 0.15 to 0.2 ns on the delay line SRAM's
   address and in the FFT engine, paths that the router's extraction read
   that much better than sign-off: its rules are nominal, and sign-off reads
   the slow corner with 1.12 times their capacitance and the fast one with
   0.88 (its note on the rules file). With each corner read that way in the
   flow (``s2``), the router's figures came within +0.03 ns of sign-off's on
   both levels, and the routed repair of the base and the ECO aimed at
   margins that sign-off then found. The held fraction's paths were then
   the last on revision B; more skew on the same registers (``s3``, ``s4``)
   closed it. A timing exception on the held fraction's paths (the
   correction term is not selected when the operand loads, and the results
   load three cycles after it) was timed in a trial (revision B +0.246 ns
   with the skew of ``s2``) and not taken: it would need a proof, and skew
   alone closed the margin.
#. The clean ``make signoff`` of commit 74e88f3 found revision B's
   clock tree changed in one cell: the ECO's repair had moved the skew
   buffer ``u_farrow.q_high_2_skew16547`` by 7.6 um (two rows). Fixing every
   clock cell outside the strip for the whole ECO (commit 207ab1c,
   ``build/s5_revb``) kept the tree (``frozen`` passed, setup +0.396 ns) but
   the full sign-off of that layout failed ``grid`` (948 and 907 fill pins
   cut off from VDD and VSS, all of them fill cells of the second repair
   round), ``ir`` and ``drc`` (Metal1 and well spacing). It was taken back
   (commit 78ae8fb). The same fix with the clock cells placed again around
   each fill step (``build/s6_revb``, script not committed) gave the same
   ``grid`` failure, pin for pin, in ``signoff run ... --only frozen,grid``;
   its cause was not found then.
#. The moving step and the fill failure, found with commit a50c39d. A copy
   of the ECO script that printed the skew buffer's place after every
   placement, repair and routing command (``/tmp``, not committed) showed
   it moved in the routed repair's ``repair_timing -setup``, which sized 196
   cells up and legalized them itself; the ``detailed_placement`` after it
   moved nothing. In the layout of ``build/s6_revb`` the rows ran on under
   the SRAMs' halos (``ROW_1`` from x = 10.08 to 2349.6 um, where the base's
   rows end at the halo), and the failing fill cells lay there, beside the
   SRAMs, where the grid has no rails: the clock cells had been fixed before
   the ECO cut its new rows around the macros. That the fixed cells stopped
   the cut is read from this layout, not tested on its own. Kept: the clock
   cells are fixed (FIRM) only while ``repair_design`` and ``repair_timing``
   run, in each repair round, and placed again after them (``flow/eco.tcl``,
   ``fix_clock_cells``). The repair then sized 756 cells and added 118
   buffers (1,007 new or resized cells, against 224), and sign-off
   ``--only frozen,grid,timing`` on the layout (``build/r1_revb``) passed
   ``grid`` and ``frozen``'s clock tree, with setup +0.404 ns and hold
   +0.1435 ns. The pending row left the list.

Sign-off of release 1.2
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit a50c39d
(155 minutes at six threads) rebuilt release 1.0 (0153ce6c9d47) and release
1.1 (332abd876d3b, 323a291b94af) to their hashes, built the base (final DEF
SHA-256 f11be41bf5f3, the same as in the clean run of 74e88f3) and revision
B (37b8fd5d0782), and wrote ``runs/signoff.csv``. Its verdicts
(``release_1.2_signoff.txt``, written by ``scripts/verdict_lines`` from the logs):

* ``loimaa``: SIGNOFF PASS, 29 passed (``lock`` not applicable in a clone),
  every goal met. ``signoff run signoff/loimaa.toml --release`` on the
  working checkout, on the same final DEF, gave SIGNOFF PASS (31 passed).
* ``loimaa_revb``: SIGNOFF PASS, 29 passed, every goal met; ``frozen``
  passes on all six items, the clock tree included. ``signoff run
  signoff/loimaa_revb.toml --release`` on the working checkout, on the same
  final DEF, gave SIGNOFF PASS (31 passed). A first release run on that layout, made before
  the clean run had recorded its figures, failed ``record`` alone
  (``moved_share`` 0.0395 against 1.2's earlier 0.0378).

After the run, commit ae858be changed comments of ``flow/eco.tcl`` alone;
``make backend`` of revision B from the same base then gave the same final
DEF (37b8fd5d0782) and the same pin and moved-instance report.

The pending list is empty. Of the 14 own checks, 13 passed: releases 1.0
and 1.1, ``equivalence-1.1``, the base's floorplan check, the clock reports,
scan shift on both levels and the broken chain failing as it should, the
four-state check, the cell count, ``equivalence-revb`` and ``check-views``.
One failed: ``check-floorplan-revb`` (utilization of revision B's final
DEF 65.0%, above the check's 52.5 to 63.0%), a listed miss. ``signoff lock`` in the working checkout: LOCK PASS.

The clean run of commit 74e88f3, the build before, gave the same base and
SIGNOFF FAIL for revision B on ``frozen``'s clock tree alone (one moved skew
buffer), with 49.67 mW, setup +0.3922 ns and hold +0.1431 ns.

====================================  ==================  ==================  ==================
Figure                                1.1 base / B        1.2 base            1.2 revision B
====================================  ==================  ==================  ==================
Power, workload (goal 58.37 / 58.86)  68.68 / 69.26 mW    49.56 mW (-27.8%)   49.85 mW (-28.0%)
Correlator running (``corr_static``)  79.15 / 79.74 mW    61.20 mW            61.50 mW
Setup, slow (goal +0.227 / +0.278)    +0.2265 / +0.3069   +0.3785             +0.4040
Hold, fast (goal +0.108 / +0.104)     +0.1088 / +0.1096   +0.1465             +0.1435
Static IR drop                        1.00% / 0.87%       0.44%               0.50%
Clock latency, skew (sign-off)        2.02, 0.46 ns       2.44, 1.09 ns       2.45, 1.11 ns
Port skew                             0.297 / 0.299 ns    0.178 ns            0.173 ns
Synthesized cells (ceiling 64,000)    59,847              60,860              60,860
Cell area                             964,622 um2         1,010,603 um2       1,014,424 um2
Wire length                           3,668,383 um        3,603,275 um        3,556,632 um
Moved share (at most 15%)                                                     3.95% (6.61% with fill)
====================================  ==================  ==================  ==================

The clock skew includes the aligner's skew on purpose (specification, Clock
tree); sign-off's ``clocks`` check passes on both levels. The correlator's
running power is 23% lower than in 1.1. ``frozen`` passes on the base
against release 1.1's final DEF (ports, pins, pin order, outline), and on
revision B against the base 1.2's (ports, logic, clock tree, pin order, and
pins but the received ones, which the ECO moves). ``equiv``
and ``rtl`` pass on both. Mutants: 27 of 30 (90%) and 17 of 20 in control
logic (85%), with the draw and survivors listed under Function unchanged.

Before and after
~~~~~~~~~~~~~~~~

``make power-breakdown`` on the base's sign-off run, against the rebuilt 1.1
base:

===============  ========  ========  ========
Group            1.1 (mW)  1.2 (mW)  Change
===============  ========  ========  ========
Internal         45.242    29.243    -16.00
Switching        23.421    20.302    -3.12
Leakage          0.013     0.014     0.00
Clock            11.055    8.307     -2.75
Sequential       32.721    16.771    -15.95
Combinational    21.628    21.211    -0.42
Macro            3.272     3.270     0.00
Total            68.676    49.560    -19.12
===============  ========  ========  ========

====================  ========  ========  ========
Unit                  1.1 (mW)  1.2 (mW)  Change
====================  ========  ========  ========
MAC array             18.442    17.451    -0.99
delay line            13.194    8.696     -4.50
clock tree            11.053    8.087     -2.97
tap weights           6.671     5.177     -1.49
aligner               5.094     4.445     -0.65
canceller datapath    6.056     3.853     -2.20
sample control        4.660     0.762     -3.90
delay tracker         1.642     0.233     -1.41
register file         0.915     0.022     -0.89
register port         0.536     0.537     0.00
correlator banks      0.227     0.173     -0.05
====================  ========  ========  ========

==============  ========  ========  ========
Kind            1.1 (mW)  1.2 (mW)  Change
==============  ========  ========  ========
Flops           32.721    16.771    -15.95
Other logic     13.643    13.591    -0.05
Clock buffers   11.053    8.087     -2.97
Multipliers     7.984     7.620     -0.36
SRAMs           3.272     3.270     0.00
Clock gates     0.002     0.221     +0.22
==============  ========  ========  ========

Each fix with its measured saving, against the plan's estimate (specification,
Power): the gates on register groups, 16.0 mW in the flops less 0.2 mW in
the gates' own pins (planned about 18 less 2); the gated trees, 3.0 mW in
clock buffers (planned about 3, by gate copies); the power recovery after
repair was not needed and not made. The MAC array, the SRAMs and the hold
buffers were left as planned.


Gate openings
~~~~~~~~~~~~~

``make gate-openings`` on the base's sign-off run (``scripts/gate_openings``
reads the run's recorded activity and the routed netlist), in full in
``gate_openings_1.2.txt``: the share of the workload's 26,031 cycles in
which each gate passed an edge.

=========================================  ============  =========  =====
Gates                                      Open          Flops      Count
=========================================  ============  =========  =====
Delay line, bulk entries                   4.7% each     32         10
Delay line, side entries                   7.7 to 7.8%   32         24
Delay line, shift register / even sample   23.2 / 11.7%  128 / 32   2
Canceller queue, aligner's multiplier      46.2%         66 / 24    2
Canceller window, histories, output,       23.2%         14 to 384  10
weights; aligner's held values, results;
sample control's lead
Delay tracker, shift and sums              4.8 / 6.2%    291        2
Sample control's stages, writes, rounding  0.1 to 0.8%   15 to 111  10
and programmed values
Register file, map, read data, status      0.1 to 0.2%   155        3
Correlator (stopped on the workload)       0.0%          761        1
=========================================  ============  =========  =====

Weighted by their flops, the gates are open in 10.7% of cycles. The ring
entries' gates open about twice as often as their outputs change (design
review RR-16): the enable opens a pending entry while its stream wants a
read, not only when it loads. A narrower enable was not tried.

Not done
--------

* Power recovery after setup repair (plan item 3): the target was met
  without it.
