Loimaa-ICS integration notes
============================

The chip carries two instances of ``loimaa``, one cancelling the downlink and
one the uplink, each as a hard block with its own receive front end in its
notch. This note is for whoever places and joins them. The block's function
and registers are in the specification (*Loimaa-ICS echo canceller:
specification*) and the interface (*Loimaa-ICS interface*).

Hand-off views
--------------

``make views`` writes the views of both levels into ``build/handoff/loimaa/``
and ``build/handoff/loimaa_revb/``, and ``make check-views`` reads them back
against the routed DEF. The views are taken only from a DEF whose SHA-256
matches the one recorded by the level's sign-off run. The macro, the timing
cell and the netlist module take the design's name from the DEF (``loimaa``
in the base), and the timing libraries are named after the level and corner
(``loimaa_slow``).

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
source the sign-off command's SDC helper, which picks the register nearest the
mean clock arrival as the reference of every port budget when the SDC is read.

Outline and orientation
-----------------------

The block is an L in a box of 2,360 x 1,180 um. The notch of 944 x 472 um is
cut from the north-east corner (x from 1,416 um, y from 708 um), and the
receive front end goes into it. LEF cannot give a rectilinear ``SIZE``, so the
abstract keeps the box there and draws the L as two rectangles on the
technology's ``OVERLAP`` layer, which tells the placer what it may not
overlap. Metal1 to Metal5 are closed over the L except for a clearance of the
layer's spacing round each signal pin. TopMetal1 is open between the supply
straps and TopMetal2 is left entirely to the chip. Nothing of the block lies in
the notch.

The abstract allows mirroring (``SYMMETRY X Y``) but not a quarter turn, which
would lay the TopMetal1 straps along the chip's TopMetal2 grid rather than
across it. Mirroring moves the pins and the notch as follows.

===========  ===========  ===========================  ==========================  ==========================
Orientation  Notch        Received pins                Stream pins                 South edge pins
===========  ===========  ===========================  ==========================  ==========================
R0 (N)       north-east   notch floor, y = 708 um      west edge                   south edge
MY (FN)      north-west   notch floor, order reversed  east edge                   south edge, order reversed
MX (FS)      south-east   notch roof, y = 472 um       west edge, order reversed   north edge
R180 (S)     south-west   notch roof, order reversed   east edge, order reversed   north edge, order reversed
===========  ===========  ===========================  ==========================  ==========================

Mirrored instances keep their strap and row directions, so both can share one
supply grid. For example, an MY instance placed west of an R0 instance puts
both notches at the outer top corners and the two sets of stream pins face
each other across the gap, while the clock and register pins of both stay on
the south edge.

Pins
----

Signal pins stand on the die edge, 0.2 um wide and 0.8 um deep. The received
stream enters on Metal2 at the notch floor, the reference and cancelled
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

The block's own static IR drop is 1.05% (12.6 mV) of each rail, against the
limit of 3%, in the base's full sign-off run (the *Setup closure* record,
Full sign-off). That run held every TopMetal1 strap ideal over its whole length.
The chip's drop down to the straps adds to it, so the chip's grid may lose at
most about 1.95% (23 mV) at the block's pins. A chip grid that touches the
straps only where its own straps cross them also raises the drop inside the
block a little, which the chip's analysis must include. The same run gives
68.6 mW for the workload at the typical corner, about 57 mA a rail for each
instance.

Clocks and timing
-----------------

``clk`` (137 MHz, 7.299 ns) runs the core and ``reg_clk`` (25 MHz, 40 ns) the
register port's front end. The two are asynchronous. All crossings go through
the register port's handshake synchronizers, so the chip need not relate
them. The clock enters on the south edge, and a buffered trunk takes it to the
centre of the L before the tree. The SRAM clock pins hang on an earlier branch.

The timing models give the insertion delay from each clock pin to the
block's sequential pins. The spread between minimum and maximum covers every
sequential pin, the SRAMs included, which lead by design. Figures below are at
zero input slew, from ``make views`` on the base (DEF SHA-256 4916f6b92a69).

======  ==================  ==================
Corner  ``clk`` (ns)        ``reg_clk`` (ns)
======  ==================  ==================
slow    1.536 to 2.260      0.329 to 0.334
typ     0.967 to 1.446      0.214 to 0.217
fast    0.661 to 0.986      0.152 to 0.155
======  ==================  ==================

Sign-off measured the mean arrival at the ``clk`` registers as 2.015 ns
(slow), 1.271 ns (typical) and 0.857 ns (fast), with a register skew of 0.379
ns, and at the ``reg_clk`` registers as 0.393, 0.251 and 0.174 ns, with an
``sg13g2_buf_4`` driving each clock port. The chip's tree should clock the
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

For the static timing of the chip the models give these checks at the pins,
relative to the clock pin (first entry of each table, zero slew and the
smallest load).

==========================  =============  =============  =============
Arc                         slow (ns)      typ (ns)       fast (ns)
==========================  =============  =============  =============
``rx_i[0]`` setup, hold     -1.087, 1.418  -0.716, 0.918  -0.505, 0.637
``rx_valid`` setup, hold    0.720, 1.418   0.387, 0.915   0.184, 0.634
``ref_valid`` setup, hold   1.238, 1.194   0.738, 0.760   0.449, 0.519
``clk`` to ``out_i[0]``     3.371          2.101          1.397
``clk`` to ``out_valid``    2.518          1.573          1.050
``reg_clk`` to ``reg_ack``  0.994          0.620          0.413
==========================  =============  =============  =============

The hold figures show why the chip must balance its tree to the block. A
stream register clocked at the block's clock pin would have to hold its data
1.4 ns at the slow corner.

The setup and hold checks of the models carry the 5% derates of the sign-off
constraints, but the clock to output arcs and the insertion delays do not. A
slow model written once without the derates (outside ``make views``) had the
same insertion delays and clock to output arcs, and checks about 0.1 to 0.2 ns
lower (``rx_i[0]`` hold 1.304 against 1.418 ns). The chip's own derate on the
block therefore counts twice on the input checks and once elsewhere. The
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
``rst_n`` alone     every register at its reset value, memories  ``reg_ack`` and the read data cleared two
                    keep their contents but read as zero,        ``reg_clk`` edges later; a pending request
                    streams ignored, ``out_valid`` and every     waits and is executed once the core leaves
                    other output low                             reset
``reg_rst_n``       request synchronizer cleared two ``clk``     everything cleared at once, ``reg_ack`` low
alone               edges later; registers and streams run on
both                every register at its reset value, streams   everything cleared, no transfer survives
                    ignored, outputs low
==================  ===========================================  ==============================================

A read that the core executed just before ``rst_n`` fell can still raise
``reg_ack`` on one of the next two ``reg_clk`` edges, with that read's data.
The host therefore waits three ``reg_clk`` edges after a core reset before it
gives up a transfer. A write that the core had not executed is lost.

Register programming
--------------------

Registers are reached through the four-phase handshake on ``reg_clk``, one
transfer at a time, about twelve ``reg_clk`` cycles each. The usual start-up
is:

1. With both clocks running and ``scan_en`` and ``test_mode`` low, hold
   ``rst_n`` and ``reg_rst_n`` low for at least 160 ns, then release them.
2. Read ``ID`` (0x00). At six dense taps it reads 0x4C490601.
3. With the streams stopped, write ``DELAY`` (0x02) with the expected bulk
   delay ``D`` and fraction ``F``, the side offsets in ``SIDE0`` to ``SIDE3``
   (0x10 to 0x13), ``STEP`` (0x03), ``TRACK`` (0x04) and ``CORR`` (0x05).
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
* ``STEP.dense`` and ``STEP.side`` must lie in the legal range given in the
  interface (*Loimaa-ICS interface*, Registers), which follows from design
  review finding DR-16 (*Design review*). In the signed-off base
  both fields reset to 10, so the start-up sequence always writes ``STEP``.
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

======================  ========================================  ==========================================
Register                Accesses that meet                        Outcome
======================  ========================================  ==========================================
``DELAY``               write and a tracker step at one sample    the write wins, the step is dropped
``DELAY``               write and a re-centring at one sample     the write wins, the re-centring is dropped
                                                                  whole, clear and status bit included
``DELAY``               re-centring and a tracker step            the re-centring wins
``SIDE0`` to ``SIDE3``  write and a wrap at one sample            the write wins for its tap
``WDENSE``, ``WSIDE``   ``CTRL.clear`` and an update              the clear wins
``WDENSE``, ``WSIDE``   read while the streams run                the value after some update
``STATUS``              write of 1 and a new event in one cycle   the event wins, the bit stays set
any RW register         a second write before the first lands     the second replaces the first
======================  ========================================  ==========================================

Test
----

``test_mode`` bypasses the reset synchronizers and opens the clock gates, and
``scan_en`` selects the shift path. Both must be held low in normal
operation. The scan flops form eight chains, stitched by location after the
first placement. Chain 7 holds the register port's front end on ``reg_clk``,
so no chain crosses clocks and none needs a lockup latch.

======  ================  ================  ===========  ========
Chain   In                Out               Clock        Flops
======  ================  ================  ===========  ========
0       ``scan_in[0]``    ``scan_out[0]``   ``clk``      846
1 to 6  ``scan_in[k]``    ``scan_out[k]``   ``clk``      847 each
7       ``scan_in[7]``    ``scan_out[7]``   ``reg_clk``  78
======  ================  ================  ===========  ========

The lengths were traced from the hand-off netlist of the base by
``scripts/scan_shift``, whose simulation then shifted a pattern through every
chain (8 chains, 1,958 cycles at 20 ns, pass). In the functional mode the last
flop of each chain still drives its ``scan_out`` pin, which therefore toggles.
The RTL ties ``scan_out`` low, so a chip simulation on the RTL and one on the
netlist differ there.

Revision B
----------

Revision B drops the notch's lower edge from 0.6 H (y = 708 um) to 0.5 H
(y = 590 um) and gives the strip of 944 x 118 um above it to the front end.
It is an ECO on the routed base with the same logic. The received pins keep
their x positions, order, layer and size and move down to the new edge. Every
other pin, the supply straps (which already end below the strip), the SRAMs,
the constraints and the port budgets stay as they are, and the level is to be
signed off under the same limits. The LEF keeps the same ``SIZE`` and draws
the new L on ``OVERLAP``. The design keeps the name ``loimaa`` in the ECO's
files, so a chip that used both levels would have to rename one.

The views of revision B come from ``make views-loimaa_revb`` once
``build/loimaa_revb/`` holds its signed-off layout, and ``make views`` fails
until then. Its pin table is then written by ``make pin-table-loimaa_revb``
into ``pins_loimaa_revb.rst``, to be included here. The timing figures above
are the base's and will be read again from revision B's models.

Open items
----------

The sign-off command's pending list holds two items, neither of which changes
the boundary:

* The cell count is 58,131 at six dense taps against the statement's estimate
  of about 32,000.
* After routing, the six correlator SRAM clocks lead the mean of the ``clk``
  registers by 0.10 to 0.29 ns at the slow corner, against the planned 0.3 to
  0.5 ns. Sign-off's clock and slack checks pass.

The flow's own router reports 33 markers where the received pins end on the
notch edge, which it reads as an obstruction. Sign-off's routing check counts
none. Whether the chip's router meets the same markers at those pins has not
been tried. Revision B's views, its pin table and the
re-reading of the timing figures from its models are still to come.
