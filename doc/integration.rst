Loimaa-ICS integration notes
============================

The chip carries two instances of ``loimaa``, one cancelling the downlink and
one the uplink, each as a hard block with its own receive front end in its
notch. This note is for whoever places and joins them. The block's function
and registers are in the specification (*Loimaa-ICS echo canceller:
specification*) and the interface (*Loimaa-ICS interface*). Release 1.1 adds
the read-only register ``OUT_SAT_COUNT`` at 0x0A and reads version 2 in
``ID``; the ports, pins, outline and clock tree are those of release 1.0.
Release 1.2 changes neither function nor registers, and keeps release 1.1's
footprint and pins (sign-off's ``frozen`` check against release 1.1's final
DEF); it adds clock gates for power, so its tree, power, timing views and
scan chains are new. Release 1.3 repairs the register port's handling of a
reset during a transfer and the timing of ``STATUS.wrapped`` and
``STATUS.recentred``, with the same registers, footprint and pins, and is laid
out anew. Its figures are in *Release 1.3* below; where a section further on
names an earlier release, its figures are that release's.

Release 1.3
-----------

From each level's sign-off run in the clean ``make signoff`` of commit
43c2e4d (record in the runs folder, ``release_1.3.rst``), on the workload
at the typical corner:

===============  ==============  ==============
Power (mW)       Base            Revision B
===============  ==============  ==============
Total            49.74 (49.56)   49.89 (49.85)
Internal         29.50           29.52
Switching        20.22           20.35
Leakage          0.01            0.01
Clock            8.45            8.47
Sequential       16.70           16.71
Combinational    21.31           21.44
Macro (SRAMs)    3.27            3.27
===============  ==============  ==============

Release 1.2's totals are in brackets (release 1.1: 68.68 and 69.26 mW). With
the correlator running (``corr_static``, ``CTRL`` = 0x1F) the block takes
61.41 mW (base) and 61.57 mW (revision B), against 79.15 and 79.74 mW in
release 1.1, about 51 mA a rail for each instance. The static IR drop is
0.45% (5.4 mV, base) and 0.59% (7.1 mV, revision B), against the limit of 3%.

``clk`` latency at sign-off is 2.40 ns on both levels, with a skew of 1.07
ns (base) and 1.08 ns (revision B); the registers behind the ``clk`` ports lie
within 0.262 and 0.259 ns of the mean. 4,536 of the 6,037 flops sit behind one
of 64 clock gates, each gate with a tree of its own. The aligner's result gate
takes its clock at least 1.0 ns late and its Q operand's bits 8 to 20 at
least 0.45 ns late, on purpose (specification, Clock tree), so the latest
register arrives well after the mean. The hand-off Liberty views of both
levels (``make views``, from each level's sign-off run in the clean ``make
signoff`` of commit 43c2e4d, ``make check-views`` passing on both) give
these insertion delays from the clock pins, ``min_clock_tree_path`` to
``max_clock_tree_path``, rising, at zero input slew (ns):

======  ================  ================  ==================
Corner  ``clk``, base     ``clk``, rev. B   ``reg_clk``, both
======  ================  ================  ==================
slow    1.536 to 3.318    1.536 to 3.325    0.338 to 0.346
typ     0.967 to 2.094    0.967 to 2.098    0.219 to 0.226
fast    0.661 to 1.424    0.661 to 1.426    0.155 to 0.160
======  ================  ================  ==================

Revision B's latest ``clk`` arrival is 2 to 7 ps later than the base's,
although the tree's cells are the base's in the base's places (sign-off's
frozen check); the ECO reroutes nets and sizes cells beside the tree, and
the difference was not traced further.

The scan chains are stitched anew (*Test* below); a full shift takes 853
cycles.

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff/loimaa/``
and ``build/handoff/loimaa_revb/``, and ``make check-views`` reads them back
against the routed DEF. The views are taken only from a DEF whose SHA-256
matches the one recorded by the level's sign-off run. The macro, the timing
cell and the netlist module take the design's name from the DEF, which is
``loimaa`` in both levels, and the timing libraries are named after the level
and corner (``loimaa_slow``, ``loimaa_revb_slow``). Each level's views are
built once its own sign-off run ends with a PASS verdict.

======================  =============================================================
File                    Contents
======================  =============================================================
``LEVEL.gds``           layout merged with the kit's cells and the three SRAM masters
``LEVEL.lef``           abstract: pins, L outline, obstructions, supply pins
``LEVEL_slow.lib``      timing model at 1.08 V, 125 C
``LEVEL_typ.lib``       timing model at 1.20 V, 25 C
``LEVEL_fast.lib``      timing model at 1.32 V, -40 C (SRAMs at -55 C)
``LEVEL.v``             final netlist with the scan chains, fill cells left out
``LEVEL_CORNER.spef``   sign-off's own parasitics of that corner
``LEVEL_func.sdc``      functional mode constraints, as signed off
``LEVEL_shift.sdc``     scan shift constraints, as signed off
======================  =============================================================

Each timing model is written in a session that loads only its own corner,
from the functional SDC without its ``set_driving_cell`` line. A driving cell
on the clock port would otherwise count into every arc of the model. The two
SDC files are the mode files with the common file written in place. They still
source the sign-off command's SDC library, which picks the register nearest the
mean clock arrival as the reference of every port budget when the SDC is read.

Outline and orientation
-----------------------

The block is an L in a box of 2,360 x 1,180 um. The notch is cut from the
north-east corner and the receive front end goes into it. Its west edge is at
x = 1,416 um in both levels, and its lower edge is at 0.6 H in the base and
0.5 H in revision B.

==========  ==================  ===============  ==========
Level       Notch lower edge    Notch (um)       L (mm2)
==========  ==================  ===============  ==========
Base        y = 708 um          944 x 472        2.339
Revision B  y = 590 um          944 x 590        2.228
==========  ==================  ===============  ==========

LEF cannot give a rectilinear ``SIZE``, so the abstract keeps the box there
and draws the L as two rectangles on the technology's ``OVERLAP`` layer,
which tells the placer what it may not overlap. Metal1 to Metal5 are closed over the L except for a clearance of the
layer's spacing round each signal pin. TopMetal1 is open between the supply
straps and TopMetal2 is left entirely to the chip. Nothing of the block lies in
the notch.

The abstract allows mirroring (``SYMMETRY X Y``) but not a quarter turn, which
would lay the TopMetal1 straps along the chip's TopMetal2 grid rather than
across it. Mirroring moves the pins and the notch as follows.

===========  ===========  ===========================  ==========================  ==========================
Orientation  Notch        Received pins                Stream pins                 South edge pins
===========  ===========  ===========================  ==========================  ==========================
R0 (N)       north-east   notch floor                  west edge                   south edge
MY (FN)      north-west   notch floor, order reversed  east edge                   south edge, order reversed
MX (FS)      south-east   notch roof                   west edge, order reversed   north edge
R180 (S)     south-west   notch roof, order reversed   east edge, order reversed   north edge, order reversed
===========  ===========  ===========================  ==========================  ==========================

In the base the notch floor of an R0 instance lies at y = 708 um and the
roof of an MX instance at y = 472 um. Revision B's edge at 0.5 H lies at
y = 590 um in either case.

Mirrored instances keep their strap and row directions, so both can share one
supply grid. For example, an MY instance placed west of an R0 instance puts
both notches at the outer top corners and the two sets of stream pins face
each other across the gap, while the clock and register pins of both stay on
the south edge.

Pins
----

Signal pins stand on the die edge, 0.2 um wide and 0.8 um deep. The received
stream enters on Metal2 at the notch's lower edge, the reference and cancelled
streams on Metal3 at the west edge, and the register port, clocks, resets and
test pins on Metal2 at the south edge, west of the correlator. The table
below is generated from the routed DEF of the base by ``make
pin-table-loimaa``.

.. include:: pins_loimaa.rst

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1 straps, 3 um wide, that alternate
every 20 um and run north and south. In the west leg they
reach from about y = 11 um to y = 1,168 um. Under the notch they stop at
y = 576.7 um, below the band that revision B gives away, so that revision B
removes no pin metal. The chip's grid joins them from TopMetal2 running east
and west, with a TopVia2 stack wherever a chip strap crosses a block strap of
its own net. Under the notch only TopMetal2 straps between y = 11 um and
y = 576 um reach the block.

The block's own static IR drop is worst on ``VSS``, at 1.00% (12.0 mV) in
the base and 0.88% (10.5 mV) in revision B, against the limit of 3%. ``VDD``
drops 0.33% (4 mV) and 0.04% (0.5 mV). These figures come from each level's
full sign-off run on the rebuilt layouts, which held every TopMetal1 strap
ideal over its whole length. The chip's drop down to the straps adds to it,
so the chip's grid may lose at most about 2.0% (24 mV) at the block's pins. A
chip grid that touches the straps only where its own straps cross them also
raises the drop inside the block a little, which the chip's analysis must
include. The same runs give 68.5 mW (base) and 69.1 mW (revision B) for the
workload at the typical corner, about 58 mA a rail for each instance.

Clocks and timing
-----------------

``clk`` (137 MHz, 7.299 ns) runs the core and ``reg_clk`` (25 MHz, 40 ns) the
register port's front end. The two are asynchronous. All crossings go through
the register port's handshake synchronizers, so the chip need not relate
them. The clock enters on the south edge, and a buffered trunk takes it to the
centre of the L before the tree. The SRAM clock pins hang on an earlier branch,
so the SRAMs lead the mean register arrival by 0.10 to 0.44 ns at the slow
corner (specification, Clock tree).

The timing models give the insertion delay from each clock pin to the
block's sequential pins. The spread between minimum and maximum covers every
sequential pin, the SRAMs included, which lead by design. The figures below
were read from the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
the hand-off Liberty views that the release 1.1 run of ``make signoff`` built
from a fresh clone of commit dc63c5c (``build/handoff/LEVEL/LEVEL_CORNER.lib``,
final DEF SHA-256 332abd876d3b for the base and 323a291b94af for revision B). Each view
was written in a session that loaded only its own corner, from sign-off's
parasitics and the functional SDC without its driving cells. They are
rising-edge figures at zero input slew, and larger input slews add up to
0.5 ns at the slow corner (the views' tables). The chip's tree should allow
for these latencies.

======  ================  ================  ==================  ==================
Corner  ``clk``, base     ``clk``, B        ``reg_clk``, base   ``reg_clk``, B
======  ================  ================  ==================  ==================
slow    1.541 to 2.315    1.541 to 2.317    0.326 to 0.331      0.326 to 0.331
typ     0.970 to 1.480    0.970 to 1.481    0.211 to 0.216      0.211 to 0.216
fast    0.664 to 1.010    0.664 to 1.011    0.149 to 0.154      0.149 to 0.154
======  ================  ================  ==================  ==================

Sign-off measured the mean arrival at the registers with an ``sg13g2_buf_4``
driving each clock port. The clock report (``scripts/clock_report.tcl`` on
sign-off's parasitics, run ``integration2`` of release 1.0) gives the spread
over the 5,935 ``clk`` registers of release 1.0, SRAMs aside. It was not run
again for release 1.1, whose sixteen new registers hang on existing leaves.
The release 1.1 sign-off read a mean ``clk`` arrival of 2.021 ns (base) and
2.021 ns (revision B) at the slow corner, a skew of 0.459 and 0.458
ns, and port registers 0.297 and 0.299 ns from the mean.

==========================================  ================  ================
Figure                                      Base (ns)         Revision B (ns)
==========================================  ================  ================
``clk`` mean arrival, slow                  2.019             2.021
``clk`` mean arrival, typical               1.277             1.278
``clk`` mean arrival, fast                  0.862             0.863
``clk`` registers, slow                     1.581 to 2.353    1.581 to 2.353
``clk`` registers, fast                     0.678 to 1.020    0.678 to 1.020
``clk`` skew at sign-off                    0.458             0.451
``clk`` port registers, from the mean       0.297             0.295
``reg_clk`` mean arrival, slow              0.399             0.399
``reg_clk`` mean arrival, typical           0.254             0.254
``reg_clk`` mean arrival, fast              0.175             0.175
==========================================  ================  ================

The port register row is the largest distance from the mean of a register
behind a ``clk`` port, at the slow corner, against sign-off's limit of 0.5 ns.
The 78 ``reg_clk`` registers lie within 0.005 ns of their mean. The chip's tree should clock the
registers that talk to the block about that much after the edge at the
block's clock pin, because every port budget counts from the mean arrival
inside the block.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the clock edge at
the block's mean register arrival. For an input, the chip's launch and wire
must arrive within the maximum and no earlier than the minimum. For an output,
the chip's wire and capture setup must fit into the maximum, and the block
itself keeps its clock to output within the period less that budget. The
table gives each budget as maximum / minimum. Setup uncertainty is 0.22 ns
and hold uncertainty 0.05 ns on both clocks.

=====================  ====================================  ===========  ==============  ==============
Interface              Ports                                 Clock        Func (ns)       Shift (ns)
=====================  ====================================  ===========  ==============  ==============
Received stream        ``rx_i``, ``rx_q``, ``rx_valid``      ``clk``      in 2.55 / 0     in 2.55 / 0
Reference stream       ``ref_i``, ``ref_q``, ``ref_valid``   ``clk``      in 3.3 / 0      in 3.3 / 0
Cancelled stream       ``out_i``, ``out_q``, ``out_valid``   ``clk``      out 3.3 / 0     out 3.3 / 0
Register port          ``reg_req``, ``reg_write``,           ``reg_clk``  in 20 / 0       in 10 / 0
                       ``reg_addr``, ``reg_wdata``
Register port          ``reg_ack``, ``reg_rdata``            ``reg_clk``  out 20 / 0      out 10 / 0
Scan chains 0 to 6     ``scan_in[6:0]``, ``scan_out[6:0]``   ``clk``      2.0 / 0         2.0 / 0
Scan chain 7           ``scan_in[7]``, ``scan_out[7]``       ``reg_clk``  2.0 / 0         2.0 / 0
=====================  ====================================  ===========  ==============  ==============

The constraints drive every input from an ``sg13g2_buf_4`` and load the
cancelled stream with 20 fF and every other output with 10 fF, so the chip's
drivers and loads should be no weaker or heavier. The resets have no budget
against a clock. They must reach every register within one core period, and
hold does not apply to their asynchronous assertion.

For the static timing of the chip the release 1.3 models (``make views`` in
the clean run of 43c2e4d) give these checks at the pins, relative to the
clock pin (first entry of each table, zero slew and the smallest load).

Each figure is the larger of the rise and fall entries.

==========================  ======  =============  =============  =============
Arc                         Level   slow (ns)      typ (ns)       fast (ns)
==========================  ======  =============  =============  =============
``rx_i[0]`` setup, hold     base    -0.943, 1.420  -0.628, 0.924  -0.461, 0.649
\                           B       -0.885, 1.373  -0.599, 0.896  -0.443, 0.633
``rx_valid`` setup, hold    base    0.018, 1.405   -0.030, 0.915  -0.064, 0.633
\                           B       0.293, 1.387   0.124, 0.897   0.024, 0.627
``ref_valid`` setup, hold   base    0.560, 1.470   0.336, 0.926   0.189, 0.641
\                           B       0.563, 1.467   0.338, 0.925   0.190, 0.640
``clk`` to ``out_i[0]``     base    3.706          2.292          1.509
\                           B       3.708          2.293          1.510
``clk`` to ``out_valid``    base    3.239          2.040          1.379
\                           B       3.241          2.041          1.379
``reg_clk`` to ``reg_ack``  base    0.994          0.620          0.413
\                           B       0.994          0.620          0.413
==========================  ======  =============  =============  =============

The hold figures show why the chip must balance its tree to the block. A
stream register clocked at the block's clock pin would have to hold its data
about 1.4 ns at the slow corner.

The setup and hold checks of the models carry the 5% derates of the sign-off
constraints, but the clock to output arcs and the insertion delays do not. A
slow model of release 1.0's base written without the derates (run
``integration2``) had the same insertion delays and clock to output arcs, and
checks 0.12 to 0.20 ns lower (``rx_i[0]`` hold 1.132 against 1.254 ns in
release 1.0's model). The chip's own derate on the block therefore counts twice on the input checks and once elsewhere. The
models also leave out the path exceptions that name ``-to``, which are the
crossings between the two clocks. No boundary arc crosses the clocks, so we
expect no change, but that was not checked.

Scan shift
~~~~~~~~~~

In the shift mode both clocks run at 50 MHz (20 ns), ``scan_en`` and
``test_mode`` are high, the reset synchronizers are bypassed and the clock
gates are open. The timing models cover the functional mode only. To time the
shift paths across the boundary, time the block flat from ``LEVEL.v``, its
SPEF and ``LEVEL_shift.sdc``.

Resets
------

``rst_n`` resets the core, everything on ``clk``. ``reg_rst_n`` resets the
register port's front end on ``reg_clk``. Each asserts asynchronously and is
released through a two-stage synchronizer in its own domain, so the chip may
drive them from a source that is synchronous to neither clock. Each also clears the other end of the register
handshake through a synchronizer in the other domain. Both clocks must run
while a reset is low, and each reset must stay low for at least four cycles of
``reg_clk`` and four of ``clk``, which is 160 ns in the functional mode.

==================  ===========================================  ==============================================
Reset               Core (``clk``)                               Front end (``reg_clk``)
==================  ===========================================  ==============================================
``rst_n`` alone     every register at its reset value, memories  ``reg_ack``, the read data and the request
                    keep their contents but read as zero,        cleared two ``reg_clk`` edges later; a
                    streams ignored, ``out_valid`` and every     request raised after that waits and is
                    other output low                             executed once the core leaves reset
``reg_rst_n``       request synchronizer cleared two ``clk``     everything but the record of the request
alone               edges later; registers and streams run on    taken cleared at once, ``reg_ack`` low
both                every register at its reset value, streams   everything cleared, no transfer survives
                    ignored, outputs low
==================  ===========================================  ==============================================

A read that the core executed just before ``rst_n`` fell can still raise
``reg_ack`` on one of the next two ``reg_clk`` edges, with that read's data.
A transfer that has no ``reg_ack`` at the third edge gets none, and a write
that the core had not executed is lost. The port takes each high phase of
``reg_req`` once, so after a reset that ended its transfer the host lowers
``reg_req`` and raises it again for the next one. After ``reg_rst_n`` the host
lowers it while the reset is low or on the first ``reg_clk`` edge after it
rises, since a request that the front end had not yet taken would otherwise
wait and be executed after the reset. After power-up ``reg_req`` must be low
at a ``reg_clk`` edge before the first request.

Register programming
--------------------

Registers are reached through the four-phase handshake on ``reg_clk``, one
transfer at a time, about twelve ``reg_clk`` cycles each. The usual start-up
is:

1. With both clocks running and ``scan_en`` and ``test_mode`` low, hold
   ``rst_n`` and ``reg_rst_n`` low for at least 160 ns, then release them.
2. Read ``ID`` (0x00). At six dense taps it reads 0x4C490602.
3. With the streams stopped, write ``DELAY`` (0x02) with the expected bulk
   delay ``D`` and fraction ``F``, the side offsets in ``SIDE0`` to ``SIDE3``
   (0x10 to 0x13), and ``TRACK`` (0x04) and ``CORR`` (0x05) where their reset
   values do not suit. ``STEP`` (0x03) resets to 0x00000404 and needs a
   write only for other step exponents.
4. Write ``CTRL`` (0x01), for example 0x03 for cancelling with adaptation, or
   0x1F to add the tracker, the correlator and re-centring.
5. Start the streams, the reference leading the received stream by 0 to 64
   samples, each stream's strobes at least four cycles apart.

A write to ``CTRL``, ``DELAY``, ``STEP``, ``TRACK`` or ``SIDE`` takes effect
16 received samples after the core executes it. While the streams run, the
sample at which it lands depends on the port's timing, so a host that needs
an exact sample writes while the streams pause. A read of the weights during a
pause returns the weights after the update from the last captured sample.

The settings must keep to these rules:

* ``DELAY.D`` is held in 16 to 440, and a write outside that range is
  clamped. Reads of the delay line are legal from 15 to 442 samples.
* ``STEP.dense`` and ``STEP.side`` must lie in 3 to 6 at six dense taps
  (*Loimaa-ICS interface*, Registers). Both reset to 4, inside that range,
  since design review finding DR-16 was closed (*Design review*), so the host
  can set ``CTRL.adapt_en`` without writing ``STEP`` first.
* ``TRACK.threshold`` is the share of the total tap energy, in 1/256, that
  the late and early halves must differ by before the tracker steps. The
  reset value of 32 leaves a dead zone in which a static echo half a sample
  between taps settles near ``F`` = 63 instead of 128 (*Design review*,
  DR-17). The bench's wrap case uses 4.
* ``CORR.segments`` is 1 to 16. ``CORR`` is read at the start of each round,
  so a write applies from the next round.
* A side tap whose effective offset leaves -128 to 127, or whose delay leaves
  15 to 442, reads zero and keeps a zero weight until it comes back.

Only one transfer is in flight at a time, so two host accesses never meet at
the port. What can meet is a host access and the block's own activity on the
same register.

============================  ========================================  ==========================================
Register                      Accesses that meet                        Outcome
============================  ========================================  ==========================================
``DELAY``                     write and a tracker step at one sample    the write wins, the step is dropped
``DELAY``                     write and a re-centring at one sample     the write wins, the re-centring is dropped
                                                                        whole, clear and status bit included
``DELAY``                     re-centring and a tracker step            the re-centring wins
``SIDE0`` to ``SIDE3``        write and a wrap at one sample            the write wins for its tap
``WDENSE``, ``WSIDE``         ``CTRL.clear`` and an update              the clear wins
``WDENSE``, ``WSIDE``         read while the streams run                the value after some update
``STATUS``                    write of 1 and a new event in one cycle   the event wins, the bit stays set
any RW register but ``CORR``  a write at ``rx_index`` m and a second    the second replaces the first if it
                              write to the same register                executes by m + 9, at least seven samples
                                                                        before the first's sample m + 16, else
                                                                        each applies from its own sample
============================  ========================================  ==========================================

Test
----

``test_mode`` bypasses the reset synchronizers and opens the clock gates, and
``scan_en`` selects the shift path. Both must be held low in normal
operation. The scan flops form eight chains, stitched by location after the
first placement. Chain 7 holds the register port's front end on ``reg_clk``,
so no chain crosses clocks and none needs a lockup latch.

==========  ================  ================  ===========  ========
Chain       In                Out               Clock        Flops
==========  ================  ================  ===========  ========
0 to 5      ``scan_in[k]``    ``scan_out[k]``   ``clk``      851 each
6           ``scan_in[6]``    ``scan_out[6]``   ``clk``      852
7           ``scan_in[7]``    ``scan_out[7]``   ``reg_clk``  79
==========  ================  ================  ===========  ========

The lengths are the same in both levels. Release 1.3 is stitched anew from its
own placement, with the fifteen registers that it adds (release 1.2: 849,
850 and 78 flops), and a full shift takes 853 cycles.
The clock gates are open while ``test_mode`` is high, so every flop shifts.
The scan shift check of ``make signoff`` traces the chains from the final
netlist of each level with ``scripts/scan_shift``, whose simulation then
shifts a pattern through every chain. In the functional mode the last flop of
each chain still drives its ``scan_out`` pin, which therefore toggles.
The RTL ties ``scan_out`` low, so a chip simulation on the RTL and one on the
netlist differ there.

Revision B
----------

Revision B drops the notch's lower edge from 0.6 H (y = 708 um) to 0.5 H
(y = 590 um) and gives the strip of 944 x 118 um above it (x from 1,416 to
2,360 um, y from 590 to 708 um) to the front end. It is an ECO on the routed
base with the same logic, and ``make equivalence-revb`` proved its final
netlist equal to the base's, scan included.

The 33 received pins moved straight down to the new edge. Each keeps its x
(centres from 1,468.8 um for ``rx_i[15]`` to 2,306.88 um for ``rx_valid``),
its layer, its size and its place in the base's order. Every other signal
pin, the supply straps (which already end at y = 576.7 um, below the strip),
the SRAMs, the clock tree, the constraints and the port budgets are as in the
base. Sign-off's frozen check found no change to the ports, the logic, the
clock tree, the pin order or any pin other than ``rx_*``. The LEF keeps the
same ``SIZE`` and draws the new L on ``OVERLAP``.

Inside the block the strip's cells were folded down into the band under the
new edge, placed again from there by wire length (from release 1.2) and
legalized with every other cell locked. Nets with a moved pin or cell were
routed again. In release 1.3 revision B is the same ECO on the base 1.3. Its
pin and moved-instance report (commit 43c2e4d's layout) gives these
counts against the base's 151,208 instances, 79,413 of them fill cells.

==========================================  ==========================
Change                                      Count
==========================================  ==========================
cells moved                                 2,661 (111 registers)
fill cells removed                          6,283
instances added                             1,613
moved share, every instance                 8,944 of 151,208 (5.92%)
moved share, fill cells aside               2,661 of 71,795 (3.71%)
==========================================  ==========================

Both shares are held to at most 15%.

The figures below come from the release 1.3 sign-off runs of the clean
``make signoff`` of commit 43c2e4d, where both levels passed. The ECO keeps
the base's clock tree cell for cell and place for place (sign-off's frozen
check).

==========================  ================  ================
Figure                      Base              Revision B
==========================  ================  ================
Setup slack, slow           +0.401 ns         +0.413 ns
Hold slack, fast            +0.141 ns         +0.137 ns
IR drop, worst rail         0.45% (5.4 mV)    0.59% (7.1 mV)
Power, workload at typical  49.7 mW           49.9 mW
Clock slew, typical         96 ps             82 ps
==========================  ================  ================

The timing figures of both levels are in the tables of Clocks and timing
above. Revision B's views come from ``make views-loimaa_revb``, built
and checked in the clean run of 43c2e4d, and ``make
pin-table-loimaa_revb`` writes its pin table from the same DEF.

.. include:: pins_loimaa_revb.rst

Open items
----------

The sign-off command's checks have no pending row; the pending list holds
one row of the project's own, its floorplan check of revision B (utilization
65.1% against a window of 52.5 to 63.0%). For integration the
following is still open or untried:

* Release 1.1's ``make signoff`` gave both levels a PASS verdict and built
  and checked their views (``make check-views``). The clock report table
  above is release 1.0's and was not run again.
* No chip-level router has read either LEF. The block's own router ends at
  zero markers at the received pins, because its blockage over the notch now
  steps back round each pin on the notch edge. Whether a chip router meets
  markers where those pins end on the edge has not been tried.
* Both levels carry the design name ``loimaa`` in their GDS top cell, LEF
  macro, netlist module and timing cell. Only the Liberty library names
  differ, so a chip that used both levels would have to rename one.
* The timing models leave out the crossings between the two clocks. No
  boundary arc crosses the clocks, so we expect no change, but that was not
  checked.
* Sign-off's DRC did not check metal density and treats the SRAMs as black
  boxes, so the chip's own density and SRAM checks must cover the block.
* The IR figures hold every block strap ideal, and the power figures leave
  out glitch power, because the activity comes from a simulation without cell
  delays.
