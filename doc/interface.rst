Loimaa-ICS interface
====================

The block has three sample streams on ``clk``, a register port on
``reg_clk``, two asynchronous resets and the scan ports. Arithmetic, timing
and the meaning of each field are in the specification (*Loimaa-ICS echo
canceller: specification*); this document gives what is seen at the pins and
in the registers.

Ports
-----

=================  ====  =====  ===========  ==========================================
Port               Dir   Width  Clock        Function
=================  ====  =====  ===========  ==========================================
``clk``            in    1                   core clock, 137 MHz
``rst_n``          in    1                   core reset, active low, asynchronous
``rx_i``           in    16     ``clk``      received sample, I
``rx_q``           in    16     ``clk``      received sample, Q
``rx_valid``       in    1      ``clk``      received sample strobe
``ref_i``          in    16     ``clk``      reference sample, I
``ref_q``          in    16     ``clk``      reference sample, Q
``ref_valid``      in    1      ``clk``      reference sample strobe
``out_i``          out   16     ``clk``      cancelled sample, I
``out_q``          out   16     ``clk``      cancelled sample, Q
``out_valid``      out   1      ``clk``      cancelled sample strobe
``reg_clk``        in    1                   register port clock, 25 MHz
``reg_rst_n``      in    1                   register port reset, active low, asynchronous
``reg_req``        in    1      ``reg_clk``  request
``reg_write``      in    1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``       in    8      ``reg_clk``  word address
``reg_wdata``      in    32     ``reg_clk``  write data
``reg_ack``        out   1      ``reg_clk``  acknowledge
``reg_rdata``      out   32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``        in    1                   scan shift enable
``test_mode``      in    1                   test mode: reset bypass, clock gates open
``scan_in``        in    8                   scan chain inputs
``scan_out``       out   8                   scan chain outputs
=================  ====  =====  ===========  ==========================================

Every output is driven from a register. Outputs are low while the core is in
reset.

Streams
-------

A sample is taken on the rising edge of ``clk`` where its strobe is high.
Strobes of one stream are at least four cycles apart. ``out_valid`` is high
for one cycle per received sample, three cycles after the edge that captured
it, and ``out_i``/``out_q`` hold their value until the next one. The
reference must lead or match the received stream by 0 to 64 samples.

Register port
-------------

A transfer is one four-phase handshake:

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is high.
2. The block executes the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the edge that raises ``reg_ack`` until the
   edge that lowers it. For a write it reads zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may be raised on the
   following edge.

A transfer takes about twelve ``reg_clk`` cycles. Transfers never overlap, so
two requests never meet at the port. The front end takes a request on the
first ``reg_clk`` edge that sees ``reg_req`` high with the front end and the
core out of reset and the previous transfer finished, and it takes each high
phase of ``reg_req`` once. After power-up ``reg_req`` must be low at a
``reg_clk`` edge before the first request.

A reset ends the transfer that the front end has taken, and the block never
executes that access after the reset. The host then lowers ``reg_req`` and
raises it again for a new transfer.

* ``rst_n``: the front end sees the core in reset from the second
  ``reg_clk`` edge after ``rst_n`` falls. A transfer that has no ``reg_ack``
  at the third edge gets none, and this includes a request raised in the two
  edges after ``rst_n`` fell. The reset undoes a write that the core had
  executed.
* ``reg_rst_n``: ``reg_ack`` stays low. The access stands if the core
  executed it before the reset reached the core, two ``clk`` edges later, and
  is lost otherwise. A request that ``reg_rst_n`` meets before the front end
  has taken it, on the first edge after ``reg_req`` rises, has not been taken
  and waits. To end its transfer in either case, the host lowers ``reg_req``
  while ``reg_rst_n`` is low or on the first ``reg_clk`` edge after it rises.

A request that the front end has not taken waits while either domain is in
reset and is executed once both are out of reset, as long as the host holds
it. This covers a request raised after the third edge after ``rst_n`` falls,
and one raised in the first cycle after either reset ends.

Registers
---------

Addresses are word addresses. An unmapped address reads zero and ignores
writes; a write to a read-only register is ignored. Bits outside the listed
fields read 0 and ignore writes.

=========  =================  ====  ===========  ==============================================
Address    Name               Type  Reset        Fields
=========  =================  ====  ===========  ==============================================
0x00       ``ID``             RO    0x4C49nn02   [31:16] 0x4C49, [15:8] ``DENSE_TAPS``, [7:0] version 2
0x01       ``CTRL``           RW    0x00000000   [0] ``cancel_en``, [1] ``adapt_en``,
                                                 [2] ``track_en``, [3] ``corr_en``,
                                                 [4] ``recentre_en``, [8] ``clear`` (write 1, reads 0)
0x02       ``DELAY``          RW    0x00000010   [8:0] bulk delay ``D``, [23:16] fraction ``F``
0x03       ``STEP``           RW    0x00000404   [3:0] ``dense`` step exponent, legal 3 to 6
                                                 (3 to 5 at seven dense taps),
                                                 [11:8] ``side`` step exponent, legal 3 to 6
                                                 at every size
0x04       ``TRACK``          RW    0x00000020   [7:0] ``threshold`` (share of the total, in 1/256)
0x05       ``CORR``           RW    0x02000004   [4:0] ``segments`` (0 reads back as 1, above 16 as 16),
                                                 [31:16] ``threshold``
0x06       ``STATUS``         W1C   0x00000000   see below
0x07       ``RX_COUNT``       RO    0x00000000   [15:0] ``rx_index``
0x08       ``CORR_PEAK``      RO    0x00000000   [7:0] delay ``d``, [24:8] magnitude ``|cI| + |cQ|``
0x09       ``CORR_ROUNDS``    RO    0x00000000   [7:0] rounds reported, wrapping
0x0A       ``OUT_SAT_COUNT``  RO    0x00000000   [15:0] saturated cancelled samples since the
                                                 last clear, stopping at 0xFFFF
0x10-0x13  ``SIDE0-3``        RW    0x80000000   [7:0] programmed offset ``o_s`` (signed);
                                                 read also [24:16] effective offset ``e_s`` (signed),
                                                 [31] inside the written window
0x40-0x53  ``WDENSE``         RO    0x00000000   dense weight ``k``: 0x40 + 2k I, 0x41 + 2k Q,
                                                 24 bits sign-extended; ``k >= DENSE_TAPS`` reads 0
0x60-0x67  ``WSIDE``          RO    0x00000000   side weight ``s``: 0x60 + 2s I, 0x61 + 2s Q,
                                                 24 bits sign-extended
=========  =================  ====  ===========  ==============================================

``DELAY`` clamps ``D`` to 16..440 on a write, and reads return the values that
apply to sample ``rx_index``, after any tracker step or re-centring. Writes
to ``CTRL``, ``DELAY``, ``STEP``, ``TRACK`` and ``SIDE`` take effect from
sample ``rx_index + 16``; a read returns the written value at once, except for
``DELAY``, the effective offsets and ``SIDE[31]``, which follow the samples.

The step ranges were derived at six dense taps. Below a dense exponent of 3
the weights are too noisy for the tracker's early/late balance, which then
steps against the echo's drift. Above 6 they settle too slowly for the tracker
to follow a drift at its full rate, one fraction step every 64 samples, which
is the fastest drift the specification lets it follow. The side taps are not
tracked, so their bounds come from the residual: below 3 the noise of the side
weights raises it, and above 6 they take longer than one correlator round at
the default four segments (20,480 samples) to settle after a clear. Runs of
the model at 7 to 10 dense taps keep these ranges, except that at seven taps a
dense exponent of 6 lags the fastest drift by more than one sample, so the
dense range there is 3 to 5. Both fields reset to 4, inside every range, so
the host can set ``adapt_en`` without writing ``STEP`` first.

STATUS
~~~~~~

Sticky bits are set by the event and cleared by writing 1. Live bits follow
the design. Writing 1 to ``out_sat`` also clears ``OUT_SAT_COUNT``.

=====  ================  ======  ========================================================
Bit    Name              Kind    Set when
=====  ================  ======  ========================================================
0      ``out_sat``       sticky  an output sample saturated
1      ``weight_sat``    sticky  a weight saturated in an update
2      ``fft_sat``       sticky  a butterfly or the cross-spectrum accumulation saturated
3      ``underrun``      sticky  a delay-line sample was not ready when needed
4      ``peak``          sticky  a round reported a peak above ``CORR.threshold``
5      ``recentred``     sticky  the correlator re-centred the canceller
6      ``wrapped``       sticky  the tracker wrapped the fraction
11:8   ``side_out``      live    side tap ``s`` is outside the written window
16     ``corr_busy``     live    a correlator round is running
=====  ================  ======  ========================================================

Where requests meet
-------------------

=====================================  =================================================
Case                                   Outcome
=====================================  =================================================
``DELAY`` write and a tracker step     the write wins; the step for that sample is
at the same sample                     dropped
``DELAY`` write and a re-centring      the write wins
at the same sample
Re-centring and a tracker step         the re-centring wins; the step is dropped
at the same sample
``CTRL.clear`` and an update           the clear wins: the estimates from the clear's
                                       sample on start from zero weights
Read of a weight while the streams     the value after some update; which one is free.
run                                    During a pause, the weight after the update from
                                       the last captured sample
``STATUS`` write of 1 and a new event  the event wins: the bit stays set
in the same cycle
``STATUS.out_sat`` write of 1 and a    the event wins: the bit is set and
saturated sample in the same cycle     ``OUT_SAT_COUNT`` reads 1
``rst_n`` during a transfer            ``reg_ack`` rises for it only within two
                                       ``reg_clk`` edges of ``rst_n`` falling, with the
                                       executed read's data, and is low from the third.
                                       The access is executed at most once, before the
                                       reset, and a write that the core had not executed
                                       is lost
``reg_rst_n`` during a transfer        ``reg_ack`` is low. A transfer that the front end
                                       had taken is executed at most once, before the
                                       reset, and is not taken again
=====================================  =================================================
