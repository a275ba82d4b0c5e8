Loimaa-ICS echo canceller: specification
========================================

Loimaa-ICS removes the repeater's own transmit signal from its received
stream. The reference (transmitted) stream and the received stream arrive as
16-bit I/Q words with a valid strobe, at most one every four cycles of the
137 MHz core clock. For each received sample the block forms an estimate of
the echo from the reference stream and delivers the received sample less that
estimate, with saturation, as the cancelled stream.

The block is one flat level, ``loimaa``. It holds the delay line (one
256x64 SRAM), the Farrow aligner, the canceller with its time-shared complex
MAC array, the delay tracker, the correlator (four 256x32 and two 256x48
SRAMs) and the register port. This document is normative for the RTL, the
reference model in ``model/`` and the testbench. Port and register tables are
in the interface document (*Loimaa-ICS interface*).

Conventions
-----------

All samples are two's complement. ``x >>> s`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_n(x)`` clamps ``x`` to the range of
an ``n``-bit signed number. ``sgn(x)`` is -1 for ``x < 0`` and +1 otherwise, so
zero counts as positive. A complex value is written ``a + jb`` with the real
(I) part first.

Samples and indices
-------------------

The received samples are numbered ``n = 0, 1, 2 ...`` in order of arrival
after the core reset, and so are the reference samples. The core keeps
``rx_index``, the number of received samples captured so far (16 bits,
wrapping). The reference sample with index ``j`` is written into the delay
line at pointer ``j mod 512``. A reference index below zero reads as zero, so
the delay line behaves as if it held zeros at reset.

Received sample ``n`` is aligned with reference index ``n``. The bulk delay
``D`` and the fraction ``F`` (8 bits, ``F/256`` of a sample) place the
estimate at a total delay of ``D + F/256`` samples from that index. An echo
at delay ``d`` is therefore received as a scaled copy of ``ref[n - d]``.

Stream timing
~~~~~~~~~~~~~

``rx_valid`` and ``ref_valid`` are single-cycle strobes, each at most one in
four cycles. The reference stream must lead or match the received stream: the
reference sample ``n`` must arrive no later than the received sample ``n``,
and at most 64 samples earlier. A strobe that follows the previous one of its
stream by fewer than four cycles is a protocol error and its result is
undefined.

Samples are taken from the third ``clk`` edge after ``rst_n`` rises, because
the core reset is released through two synchronizer stages. Where ``rst_n``
rises within the recovery time of the first edge, the first stage can miss
that edge, and samples are then taken from the fourth.

Legal delays
~~~~~~~~~~~~

A read of reference index ``j`` made for received sample ``n`` lies at delay
``n - j``. Reads are legal for delays from 15 to 442 samples.

* Smallest. The estimate for sample ``n`` is formed in the slot of sample
  ``n - 2``, and the Farrow input for sample ``n`` is fetched from the slot of
  ``n - 3`` on, which needs ``ref[n - D + 1]``. With aligned streams, a
  reference sample is written into the SRAM once its pair is complete, two
  samples later at the latest, and the stream prefetches two words (up to four
  samples) ahead. That gives ``n - 3 - 2 - 4 - D + 1 >= n - D - 8``, so
  ``D - 1 >= 8``. We keep a further seven samples of margin for the read
  schedule and take 15 as the smallest legal read delay.
* Largest. The word that holds index ``j`` is overwritten by the pair of
  ``j + 512``. With the reference leading by up to 64 samples and two more in
  the pairing buffer, delays up to ``512 - 64 - 2 - 4 = 442`` are safe.

The bulk delay ``D`` is therefore held in ``[16, 440]``, because the Farrow
reads delays ``D - 1`` to ``D + 2``. Every write or update of ``D`` clamps it
to this range. A side tap whose delay leaves ``[15, 442]`` is outside the
written window (see below).

The four-cycle slot
-------------------

At 137 MHz the period is 7.299 ns and a slot of four cycles lasts 29.2 ns,
which gives 34.25 Msps of capacity against the 30.72 Msps stream. Every step
for sample ``n`` is timed from the edge that captures it beside its pins
(edge 0), never from the next ``rx_valid``, so gaps in the stream change
nothing but idle cycles.

==========  ==============================================================
Edge        Event for received sample ``n``
==========  ==============================================================
0           ``rx_*`` captured in the input register beside the pins
1, 2        two transport registers carry the sample west
3           output register launches ``out[n] = sat16(rx[n] - est[n])``
3 + g       the pass for ``est[n + 2]`` reads tap group ``g`` (g = 0..3)
4 + g       the update from error ``n`` writes tap group ``g``
9           ``est[n + 2]`` enters the estimate queue
==========  ==============================================================

The latency from the received pins to the cancelled pins is three cycles,
against the limit of four. Every weight has the update from error ``n`` by
edge 7, against the twelve-cycle limit of the LMS loop.

The pass for ``est[n + 2]`` reads group ``g`` at edge ``3 + g``, one edge
before the update from error ``n`` writes it, so it sees the weights after the
update from error ``n - 1`` exactly. The estimate waits in a two-entry queue
until sample ``n + 2`` reaches the subtraction, and each subtraction removes
one entry. Two entries are needed because a gap can separate ``n + 1`` and
``n + 2``: with ``n`` at edge 0, ``n + 1`` at edge 4 and ``n + 2`` at edge
12, ``est[n + 3]`` is ready at edge 13 while ``est[n + 2]`` is used at edge
14.

Delay line
----------

The 256x64 SRAM holds 512 reference samples, two to a word: sample ``2w`` in
bits 31:0 and ``2w + 1`` in bits 63:32, each as ``{Q, I}`` with I in the low
half. Reference samples are paired in a two-entry buffer and the pair is
written once both have arrived.

Five streams read the memory: the bulk stream, which feeds the Farrow, and the
four side-tap streams. Each advances by one sample per received sample, so it
needs one new word every second slot, and each keeps a two-word prefetch
buffer. Over two slots the five streams and the write take six of the eight
access cycles of the single port, and the spare cycles absorb a bulk step. An
arbiter serves the write first and then the stream with the emptiest buffer.
A stream reads only a word whose two samples have been written, so no sample
is ever forwarded from the pairing buffer; the smallest legal delay above
already allows for this.

The Farrow needs four samples around its position, which can span three
words. The bulk stream therefore feeds a four-sample shift register one sample
a slot, none in the slot of a step to more delay and two in the slot of a step
to less delay.

For received sample ``n`` the Farrow position is ``p = n - D`` and it takes
``x(-1) = ref[p + 1]``, ``x(0) = ref[p]``, ``x(1) = ref[p - 1]`` and
``x(2) = ref[p - 2]``. Side tap ``s`` reads ``ref[n - D - e_s]``, where
``e_s`` is its effective offset.

Aligner
-------

The cubic Farrow interpolator evaluates the Lagrange polynomial through the
four samples at the position ``F/256`` past ``x(0)``, towards ``x(1)``. In
integers, per component:

.. code-block:: text

   k1 = -2*x(-1) - 3*x(0) + 6*x(1) - x(2)
   k2 =  3*x(-1) - 6*x(0) + 3*x(1)
   k3 = -x(-1)   + 3*x(0) - 3*x(1) + x(2)
   h  = (k3 * F) >>> 8
   h  = ((h + k2) * F) >>> 8
   h  = ((h + k1) * F) >>> 8
   u  = sat16(x(0) + ((h * 43691) >>> 18))

The constant 43691 / 2^18 stands for one sixth. ``F = 0`` gives ``u = x(0)``
exactly. The result ``u[n]`` enters the dense window once per slot.

Canceller
---------

With ``DENSE_TAPS = N`` dense taps and four side taps there are ``T = N + 4``
taps. Dense tap ``k`` multiplies ``u[n - k]``, so the dense window spans
delays ``D + F/256`` to ``D + F/256 + N - 1``. Side tap ``s`` multiplies the
raw sample ``x_s[n] = ref[n - D - e_s]``.

Weights are 24-bit complex registers with unity at ``2^22``. The multipliers
take the top 18 bits, ``w >>> 6``. The estimate and the output are

.. code-block:: text

   acc    = sum over dense k of (w_k >>> 6) * u[n - k]
          + sum over side s of (v_s >>> 6) * x_s[n]          (exact, complex)
   est[n] = sat16(acc >>> 16)                                 (per component)
   out[n] = sat16(rx[n] - est[n])                             (per component)

where the weights are those after the update from error ``n - 3``. With the
canceller disabled (``CTRL.cancel_en = 0``) the estimate is zero and the
output equals the received sample.

Adaptation
~~~~~~~~~~

The error of sample ``n`` is the output ``out[n]``. With ``sR = sgn(out_I)``
and ``sQ = sgn(out_Q)``, the sign-error LMS update adds
``(sR + j sQ) * conj(r)``, shifted right by the step exponent, to each weight,
where ``r`` is the regressor that formed ``est[n]``:

.. code-block:: text

   dI = (sR * rI + sQ * rQ) >>> mu
   dQ = (sQ * rI - sR * rQ) >>> mu
   w  = sat24(w + (dI + j dQ))

Dense taps use ``r = u[n - k]`` and ``mu = STEP.dense``, side taps
``r = x_s[n]`` and ``mu = STEP.side``. The adaptation thus runs with a fixed
delay of three samples: ``est[n]`` uses the weights after the update from
error ``n - 3``. The window keeps ``N + 3`` interpolated samples and each side
tap keeps three past samples, so that the update from error ``n`` still finds
the regressor of ``est[n]``. Updates run only with ``CTRL.cancel_en`` and
``CTRL.adapt_en`` both set.

MAC schedule
~~~~~~~~~~~~

The MAC array has ``MACS = ceil(T / 4)`` complex multipliers, 3 at six to
eight dense taps and 4 at nine or ten. Tap ``k`` (side taps numbered ``N`` to
``N + 3``) always uses multiplier ``k mod MACS`` in cycle ``k / MACS`` of the
pass, so each weight register feeds one 4:1 operand multiplexer. Operands are
registered at the multiplier, the 16 x 18 product takes one cycle into a
register, and the sum of the products and the accumulator take the next.

Side taps outside the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Side tap ``s`` is outside the written window when ``e_s`` leaves
``[-128, 127]`` or ``D + e_s`` leaves ``[15, 442]``. Its sample then reads as
zero and its update is off. The update from error ``n`` of a sample outside
the window sets its weight to zero, whatever the enables. The estimates keep
using the weights after the update from error ``n - 3``.

Clearing the weights
~~~~~~~~~~~~~~~~~~~~

A clear that applies at sample ``m`` (from ``CTRL.clear`` or a re-centring)
zeroes the dense window entries ``u[n]`` and the side-tap histories for
``n < m``, and sets the weights so that ``est[m]`` onwards start from zero
weights: the updates from errors ``m - 3``, ``m - 2`` and ``m - 1`` are
replaced by the clear, and the first update after it is the one from error
``m``.

Saturation count
~~~~~~~~~~~~~~~~

A cancelled sample is saturated when ``sat16`` clamps ``out_I``, ``out_Q`` or
both. Each saturated sample sets ``STATUS.out_sat`` and adds one to
``OUT_SAT_COUNT``, once however many components it clamps. A difference that
lands exactly on -32768 or 32767 is not clamped and does not count. The count
stops at 0xFFFF and holds there until it is cleared.

Writing 1 to ``STATUS.out_sat`` clears the bit and the count together. Where
that write executes in the same ``clk`` cycle as the event of a saturated
sample, the event wins, as it does for every sticky bit: afterwards the bit is
set and the count is 1. ``rst_n`` clears the count, and ``reg_rst_n`` alone
leaves it running with the other core registers (see "Resets").

Delay tracker
-------------

Every 64 samples the tracker takes the dense weights after the update from
error ``64i + 63`` and forms, with one serial squarer, the energy of each
dense tap from the top 12 bits of its components:

.. code-block:: text

   E_k   = (wI_k >>> 12)^2 + (wQ_k >>> 12)^2
   c     = N / 2  (rounded down),   m = min(c, N - 1 - c)
   early = E_(c-m) + ... + E_(c-1)
   late  = E_(c+1) + ... + E_(c+m)
   total = E_0 + ... + E_(N-1)
   limit = (total * TRACK.threshold) >>> 8

Centre tap ``c`` is left out and the two sides have the same number of taps,
so the balance settles with the echo on tap ``c``, where one weight cancels it.
If ``late > early + limit`` the fraction steps by +1 (more delay); else if
``early > late + limit`` it steps by -1. The decision applies from sample
``64i + 80``, to the ``D`` and ``F`` that hold there. The tracker takes block
``i`` only if ``CTRL.track_en`` applies to sample ``64i + 63``, and uses that
sample's ``TRACK.threshold``. A snapshot taken while a clear is in progress
sees zero weights.

A step from ``F = 255`` upwards gives ``F = 0`` and ``D + 1``, and a step from
``F = 0`` downwards gives ``F = 255`` and ``D - 1``. This is a wrap. Where the
wrap would take ``D`` outside ``[16, 440]`` the step is dropped, so the
fraction holds at the limit too. A dropped step sets no status bit and leaves
the side taps alone.

Wrap rule
~~~~~~~~~

At a wrap the total delay ``D + F/256`` moves by one LSB only. The dense
window is interpolated, so it stays continuous, and the weights keep their
taps. Shifting the dense weights one tap at a wrap would leave every weight a
sample away from the regressor it was trained on, and the model shows the
residual rising above the uncancelled echo (about 1 dB at six taps) until the
weights relearn. We read the wrap rule of the statement of work as follows:
the bulk pointer steps at the wrap, and the weights shift one tap with it only
where the window itself jumps a whole sample. In this design the only
whole-sample jumps are a host write of the delay and a re-centring; a
re-centring clears the weights, and a host write leaves them to the host.

The side taps read raw samples at ``D + e_s``, so at a wrap the effective
offsets step the other way (``e_s = e_s - 1`` when ``D`` steps up) and their
absolute delays stay put. A side tap that the step takes outside
``[-128, 127]`` falls under the zero-weight rule above. A ``SIDE`` write that
applies at the same sample as a wrap wins for its tap.

Correlator
----------

The correlator runs in the background on its own gated clock branch. It works
in periods of 4096 received samples, aligned to ``rx_index`` multiples of
4096, and in rounds of ``S + 1`` periods, where ``S = CORR.segments`` (1 to
16). A round starts at the first period boundary ``q`` for which
``CTRL.corr_en`` has applied since sample ``q - 64`` at least, because the
reference may lead by 64 samples and B must capture from ``ref[q]``. Enabled
before the streams start, the first round therefore starts at sample 4096.
Clearing ``corr_en`` ends the round at once, without a report. This includes
a clear that applies at the sample ``q`` of the report.

Capture and transforms
~~~~~~~~~~~~~~~~~~~~~~

In each of the first ``S`` periods of a round, with ``q`` the period's first
``rx_index``:

1. Working array B captures reference samples ``ref[q] ... ref[q + 511]``, and
   working array A captures received samples ``rx[q + 256] ... rx[q + 511]``,
   zero-padded to 512 (``A[i] = rx[q + 256 + i]`` for ``i < 256``, 0 above).
2. Both arrays are transformed in place by the 512-point FFT below, B first.
3. For every bin the cross-spectrum memories accumulate
   ``P = FA[k] * conj(FB[k])``:
   ``PI = AI*BI + AQ*BQ``, ``PQ = AQ*BI - AI*BQ``, and
   ``S[k] = sat24(S[k] + (P >>> 6))``. The first segment of a round writes
   ``sat24(P >>> 6)`` in place of the sum, and a clamp there sets
   ``STATUS.fft_sat``.

In period ``S`` the spectrum is normalized into A and transformed back:

4. ``sh`` is the smallest shift with ``(M >> sh) < 32768``, where ``M`` is the
   largest magnitude of any component of ``S``. Each bin becomes
   ``A[k] = S[k] >>> sh`` (16 bits).
5. A is transformed by the inverse FFT, giving the correlation ``c``.
6. The peak is the bin ``b`` in 256 to 511 with the largest
   ``|cI| + |cQ|``; the lowest such bin wins a tie. Its delay is ``b - 256``.

With this capture alignment an echo at delay ``d`` peaks at bin ``256 + d``
with all 256 products coherent, for every ``d`` from 0 to 255. Capturing both
arrays together would leave only ``256 - d`` coherent products (-13 dB at
``d = 200``).

FFT
~~~

The transform is radix-2 decimation in frequency, natural order in and
bit-reversed order out, with a fixed scaling of one half per stage. Stage
``t = 0 .. 8`` has span ``h = 256 >> t``. For every ``i1`` with
``(i1 & h) = 0`` and ``i2 = i1 + h``, with ``a = X[i1]``, ``b = X[i2]`` and
twiddle index ``e = (i1 mod h) << t``:

.. code-block:: text

   X[i1] = sat16((a + b) >>> 1)                    (per component)
   dif   = a - b                                   (17 bits)
   forward:  pI = difI*C(e) + difQ*S(e),  pQ = difQ*C(e) - difI*S(e)
   inverse:  pI = difI*C(e) - difQ*S(e),  pQ = difQ*C(e) + difI*S(e)
   X[i2] = sat16(pI >>> 15) + j sat16(pQ >>> 15)

   C(e) = floor(16384 * cos(2 pi e / 512) + 0.5)
   S(e) = floor(16384 * sin(2 pi e / 512) + 0.5)     (e = 0 .. 255)

After the forward transforms, address ``i`` holds bin ``bitrev9(i)``. The
cross-spectrum is kept in that order, and the normalization writes the
spectrum's address ``i`` to ``A[bitrev9(i)]``, so that ``A[k]`` holds bin
``k`` and the inverse transform starts in natural order.
Its output at address ``i`` is correlation bin ``bitrev9(i)``.

Memory organization
~~~~~~~~~~~~~~~~~~~

Each working array is two 256x32 banks, with ``{Q, I}`` in a word. Element
``i`` lies in bank ``parity(i)`` (the XOR of its nine address bits) at row
``i >> 1``. The two operands of a butterfly differ in one address bit, so they
always lie in different banks. The SRAM's read takes 5.4 ns, which leaves no
time for arithmetic in the same cycle, so each bank reads on even cycles and
is written seven cycles later on odd cycles, with four butterflies in flight
and a drain of eight cycles at each stage boundary. A result is formed five
cycles after its read and held, with its address and write enable, in a
write-back register for two cycles: the banks' data inputs come from
registers, one set for each pair of banks, and not from the butterfly's
adder, whose output would otherwise cross the whole row of banks in the
cycle of the write. One butterfly unit does one
butterfly every two cycles: two real multipliers form the real part of the
product in one cycle and the imaginary part in the next, and one quarter-wave
twiddle table in logic serves both factors. The cross-spectrum is two 256x48
banks, ``{Q, I}`` at 24 bits each, with bin address ``i`` in bank ``i & 1`` at
row ``i >> 1``. The accumulation reads a row of A, B and the cross-spectrum
every four cycles, forms one bin every two cycles on the same multipliers and
writes each bin back on an odd cycle through the same write-back registers;
the normalization keeps the same schedule, one shifter serving all four
components of a row.

A transform stage and the peak search take 520 cycles, the accumulation and
the normalization 1,032. A segment thus takes 4,680 cycles for each forward
transform and 1,032 for the accumulation, so it ends within about 2,600
samples of its capture at the full rate. The normalization, inverse transform
and peak search take 6,232 cycles. Both fit in a 4096-sample period at any
legal rate.

Report and re-centring
~~~~~~~~~~~~~~~~~~~~~~

At the end of each round, at the first sample ``q`` of the next period, the
correlator reports: ``CORR_PEAK`` takes the peak's delay ``d`` and magnitude,
and ``CORR_ROUNDS`` counts up. If the magnitude exceeds ``CORR.threshold``,
``STATUS.peak`` is set, and with ``CTRL.recentre_en`` the correlator decides
whether to re-centre:

* The tracked window holds delays ``D`` to ``D + N - 1`` (``D`` and
  ``CTRL.recentre_en`` as they apply to sample ``q``). A peak inside it is
  left to the tracker.
* Otherwise the target is ``D' = clamp(d - N/2, 16, 440)``, and if
  ``D' != D`` the canceller is re-centred from sample ``q + 16``: ``D = D'``,
  ``F = 0``, every side tap's effective offset returns to its programmed
  value, and the weights and window are cleared (see above).

The target puts the peak on the centre tap ``c = N/2`` with a fraction of
zero, where the tracker's balance is already at rest. Subtracting ``N/2``
alone would set ``D`` below its legal minimum for a peak within ``N/2`` of
it, so the target is clamped, and a clamped target that equals ``D`` does
nothing, which keeps a short echo from clearing the weights at every round.

A read shows the report (``CORR_PEAK``, ``CORR_ROUNDS``, ``STATUS.peak``)
from ``rx_index`` ``q + 1``, once sample ``q`` is captured.
``STATUS.corr_busy`` rises at ``q + 1`` when a round starts there, and falls
at ``q + 1`` when a round ends there with its report and no other starts.

Control timing and precedence
-----------------------------

Every register write that changes the datapath (``CTRL``, ``DELAY``,
``STEP``, ``TRACK``, ``SIDE``) takes effect from sample ``m + 16``, where
``m`` is ``rx_index`` when the write executes in the core. Streams may run
during a write; the sample at which it lands then depends on the timing of the
port, so the bench writes such registers only while the streams pause. A value
applies to every computation that belongs to its sample: ``u[n]``, the side
samples of ``n``, ``est[n]``, ``out[n]`` and the update from error ``n``.

The core resolves a write seven samples ahead of the sample it applies to.
A second write to the same register therefore replaces the first if it
executes at least seven samples before the first's sample (by ``rx_index``
``m + 9``). Otherwise each applies from its own sample, the first from
``m + 16`` until the second lands. The rule covers ``CTRL`` with its
``clear`` as well, so a ``CTRL`` write without ``clear`` cannot withdraw a
pending clear in its last six samples. For example, with ``DELAY`` at (66, 10),
writes of (87, 212) at ``rx_index`` 100 and of (82, 98) at 110 make ``DELAY``
read (87, 212) from sample 116 and (82, 98) from 126, and the cancelled
stream follows. Written at 109 instead of 110, the second write replaces the
first.

``CORR`` is read by the correlator when it captures the round's first sample
``q``, so a write executed by ``rx_index`` ``q`` applies to that round.

Where changes meet at one sample, the host write wins over a re-centring, and
a re-centring wins over a tracker step, which is dropped. A write of
``DELAY`` sets ``D`` (clamped) and ``F``, returns the side taps' effective
offsets to the programmed values that apply at that sample and leaves the
weights and window alone. A ``SIDE`` write still pending lands at its own
sample. A re-centring that meets a ``DELAY`` write is dropped whole, clear
and status bit included.

A read while the streams run returns the value that applies to some sample
from the request to the acknowledge. A read during a pause after ``m``
received samples returns the values that apply to sample ``m`` (``DELAY``,
the effective offsets, ``STATUS``) and the weights after the update from
error ``m - 1``.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``, asynchronous to ``clk``. The host sets ``reg_addr``,
``reg_write`` and ``reg_wdata`` and raises ``reg_req``; the block raises
``reg_ack`` with ``reg_rdata`` valid for a read; the host lowers ``reg_req``
and the block lowers ``reg_ack``. The front end registers the request and
holds address, direction and data stable while a request flag crosses into
``clk`` through a synchronizer, and the core executes the access once, on the
flag's rising edge. The core holds the read data stable while its acknowledge
flag is high; the flag crosses back, and the front end captures the read data
and raises ``reg_ack``.

Resets
------

``rst_n`` resets the core (everything on ``clk``) and ``reg_rst_n`` the
register port's front end. Each is asserted asynchronously and released
through a reset synchronizer in its own domain.

Resetting one domain must not disturb the other while it runs, and must stop
any transfer in flight. Each reset therefore also clears the other end of the
handshake, but through a synchronizer in the receiving domain, so that the
clear takes effect on that domain's clock edge and not in the middle of its
cycle:

* ``rst_n`` low is synchronized into ``reg_clk`` (two stages) and then
  clears, on a ``reg_clk`` edge, the front end's acknowledge synchronizer, its
  read-data capture and ``reg_ack``. ``reg_ack`` and ``reg_rdata`` change only
  on ``reg_clk`` edges.
* ``reg_rst_n`` low is synchronized into ``clk`` (two stages) and then
  clears, on a ``clk`` edge, the core's request synchronizer.
* The request and acknowledge flags each pass three stages before they act,
  one more than the clears, so that a flag which a reset cuts short inside the
  synchronizer is always overtaken by the clear. A read whose acknowledge the
  core raised less than one ``reg_clk`` period before ``rst_n`` never reaches
  ``reg_ack``, and a request that ``reg_rst_n`` cuts short inside the core's
  synchronizer is never executed.
* An acknowledge that had already crossed further when ``rst_n`` fell can
  still raise ``reg_ack`` in the first two ``reg_clk`` edges after it, with the
  data of the read that the core executed, and the clear lowers it on the
  third edge. No clear can stop that acknowledge, because the clear itself
  needs two edges to cross. A transfer that has no ``reg_ack`` at the third
  ``reg_clk`` edge after ``rst_n`` falls therefore gets none.
* The front end takes each high phase of ``reg_req`` once, and its record of
  the request it took has no reset. A request held through either reset is
  therefore never executed again, and the host must lower ``reg_req`` after a
  reset that ended its transfer (*Loimaa-ICS interface*, Register port).

==================  ==========================  ==========================
Reset applied       Core (``clk``)              Front end (``reg_clk``)
==================  ==========================  ==========================
``rst_n`` alone     every register at its       ``reg_ack``, the read data
                    reset value, memories       and the request cleared
                    keep their contents but     two ``reg_clk`` edges
                    read as zero, streams       later; a request raised
                    ignored, ``out_valid``      after that waits and is
                    low                         executed once the core
                                                leaves reset
``reg_rst_n``       request synchronizer        everything but the record
alone               cleared two ``clk`` edges   of the request taken
                    later; registers and        cleared at once;
                    streams run on              ``reg_ack`` low
==================  ==========================  ==========================

Each reset must be held low for at least four cycles of ``reg_clk`` and
four cycles of ``clk`` (160 ns in the functional mode). That covers the reset
synchronizer of its own domain (two edges), the clear's synchronizer in the
other domain (two edges) and its action (one edge). While ``rst_n`` or its
clear is active, streams are ignored, ``out_valid`` stays low and ``reg_ack``
stays low.

Clocks and modes
----------------

===========  ===========  ====================  ====================
Clock        Port         ``func``              ``shift``
===========  ===========  ====================  ====================
``clk``      ``clk``      7.299 ns (137 MHz)    20 ns
``reg_clk``  ``reg_clk``  40 ns (25 MHz)        20 ns
===========  ===========  ====================  ====================

The two clocks are asynchronous. In the ``shift`` mode both run at 50 MHz,
``scan_en`` and ``test_mode`` are high, the reset synchronizers are bypassed
and the clock gates are open. Eight scan chains (``scan_in[7:0]``,
``scan_out[7:0]``) are stitched by location after the first placement. Chain
7 holds the ``reg_clk`` domain alone, so no chain crosses clocks, and no chain
ends on a synchronizer's first stage. In the RTL ``scan_out`` is tied low.

The correlator's clock branch is gated off while ``CTRL.corr_en`` is low and
no round is running. Each clock gate has a test enable, driven by
``test_mode``.

Sizes
-----

The sizing parameter is ``DENSE_TAPS`` (6 to 10). The statement of work plans
eight dense taps and accepts 6 to 10 after a trial synthesis, taking the value
that comes nearest 32,000 cells. The plan's estimate put a dense tap at about
400 cells (a 48-bit weight with its update adders, its window and history
registers and its share of the operand multiplexers) and a complex MAC at
about 3,600 (four 16 x 18 multipliers of about 850 cells and their adders),
about 30,900 cells in all at eight taps and 34,900 at nine.

The first synthesis, counted by unit without the synthesis buffers and the
SRAMs, gave 57,705 cells at six taps, 58,669 at eight, 65,161 at nine and
65,525 at ten; nine and ten taps take a fourth MAC. Every size is 80% or more
above 32,000 and six taps come nearest, so ``DENSE_TAPS`` is 6, with
``MACS = 3`` and ``T = 10``. The RTL of the step reset change (DR-16) counts
as follows (``make cell-count``).

==============  ===========================  ===================
Unit            Memories                     Cells at six taps
==============  ===========================  ===================
Canceller                                    25,089
Delay line      1 x 256x64                   9,072
Aligner                                      9,871
Correlator      4 x 256x32, 2 x 256x48       6,187
Sample control                               3,749
Tracker                                      2,209
Register file                                1,160
Register port                                456
Top and resets                               42
Total                                        57,835
==============  ===========================  ===================

Eight taps give 59,115 cells, nine 66,275 and ten 66,194.

Planned size
~~~~~~~~~~~~

The statement's 32,000 cells is an estimate, and the plan's 30,100 at six
taps (the 30,900 at eight less two taps) priced the design's multipliers at
850 cells each and left its pipeline registers out. We correct it with the
sizes that synthesis gives at the 7.3 ns period. A single-cycle 16 x 18
multiplier maps to about 1,400 cells, and a multiplier's cells grow with the
product of its operand widths.

=====================================================  =========
Part                                                   Cells
=====================================================  =========
MAC array: 3 MACs x 3 real products, 16 x 18           12,600
Aligner: 2 multiply-adds, 21 x 24 (1,400 x 504 / 288)  4,900
Aligner: 2 remainder products, 8 x 8                   600
Correlator: 2 butterfly products, 17 x 16              2,600
Tracker: one squarer of a 12-bit weight                400
Registers: 6,006 bits, a flop and its load enable      12,000
Other logic, from the plan's units                     17,500
Planned size at six taps                               50,600
=====================================================  =========

The other logic is the plan's 30,100 less its twelve multipliers (10,200) and
its six dense taps (2,400), whose registers are counted above. The measured
57,835 cells lie 14% above the planned 50,600, and ``make cell-count`` holds
the count to within 25% of it. The remaining difference is mostly operand
multiplexing around the shared MACs and the delay line's prefetch logic,
which the plan priced low.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV on cells and
nets, and with the uncertainty of 0.22 ns for setup and 0.05 ns for hold.

==================================  ===========================================
Path                                Budget
==================================  ===========================================
SRAM read to register               7.299 - 0.22 - 5.40 x 1.05 = 1.41 ns, so
                                    every ``DOUT`` bit goes straight into a
                                    register beside its pin
Multiplier                          one cycle, operands and product registered
``rx_*`` to the first register      7.299 - 2.55 - 0.22 = 4.53 ns
``ref_*`` to the first register     7.299 - 3.3 - 0.22 = 3.78 ns
Last register to ``out_*``          7.299 - 3.3 - 0.22 = 3.78 ns
Register port, in and out           40 - 20 - 0.22 = 19.78 ns
Crossings between the clocks        one ``clk`` period, without clock latency
==================================  ===========================================

Port budgets count from the mean clock arrival at the registers, so the tree
keeps the port registers near that mean. Placed timing, with scan flops, clock
gates, OCV and uncertainty in, must come within 5% of the period (-0.365 ns)
before the first full pass.

Floorplan
---------

The die is an L: a bounding box twice as wide as it is tall, with a notch of
40% by 40% removed at the northeast corner, where the receive front end sits.
For a box of width ``W`` and height ``H = W/2`` the L covers
``0.84 W H = 1.68 H^2``. Cells and macros fill 52% of it at RTL freeze.

The plan's first estimate of 0.60 mm2 of cells and 0.433 mm2 of macros gave
1.98 mm2 of L, a box of 2,170 x 1,085 um. The six-tap synthesis measured
0.788 mm2 of cells (59,279 cells with buffers), so cells and macros take
1.221 mm2 and the L needs 1.221 / 0.52 = 2.348 mm2. That gives
``H = sqrt(2.348 / 1.68) = 1.182 mm``, and we freeze the outline at a box of
2,360 x 1,180 um (2.785 mm2), an L of 2.339 mm2 at 52.2% and a notch of
944 x 472 um. Revision B removes the strip of 944 x 118 um (0.111 mm2), which
leaves 2.228 mm2 and raises the utilization to 54.8%. Placement adds the scan
flops, tie cells and repair, so the placed design fills 57.4% of the L. Every
macro and pin is placed relative to the outline, so the size is one number in
the floorplan script.

==============  ==========================  ========================================
Macro           Size (um)                   Place
==============  ==========================  ========================================
Delay line      784.5 x 118.8 (256x64)      north edge of the west leg, pins down
Working arrays  4 x 416.6 x 118.8 (256x32)  south edge, east of the port pins, pins up
Cross-spectrum  2 x 596.5 x 118.8 (256x48)  a row above the working arrays, pins down
==============  ==========================  ========================================

The SRAMs have all their signal pins on Metal2 along one long edge, so they
stay unrotated (mirrored where needed) with those pins facing the logic. The
canceller fills the middle of the west leg, next to the ``ref_*`` and
``out_*`` pins on the west edge. The correlator's two rows face each other
across a channel of about 150 um that holds the butterfly and the accumulator.
The cross-spectrum row is centred over the working arrays with 120 um between
its banks, so that the channel opens north at both ends and in the middle;
vertical wires cannot cross an SRAM, and a channel closed at the east edge
left its east end one way out.
The received pins lie on the notch's lower inner edge. The received path drops
to its input register just below the revision B strip and runs west above the
correlator's upper row to the canceller. The register port, clocks, resets and
test pins use the south edge west of the correlator.

The revision B strip, the tenth of the height under the notch, holds no macro,
no clock buffer and no register of the received path, and carries a partial
placement blockage, so that revision B moves few instances.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, with its pins on TopMetal1. The rails join the TopMetal1 straps
through via stacks where they cross, and the Metal5 straps cross the SRAMs'
Metal4 supply pins. Under the notch the TopMetal1 straps and their pins end at
the strip's lower edge, and the strip's rails are fed from Metal5, so that
revision B removes no pin metal. Nothing enters the notch, and TopMetal2 is
left to the chip. Signals route on Metal1 to Metal5. The static IR drop is at
most 3% on each rail.

Clock tree
~~~~~~~~~~

The clock enters on the south edge and a buffered trunk takes it to the centre
of the L before the tree. The SRAM clock pins hang on an earlier branch,
because their read paths bind. Every clock net keeps the kit's fanout limit
of 8. ``reg_clk`` has its own small tree near the south edge.

From release 1.2 each clock gate but the correlator's keeps its placed
spot beside its enable logic and gets a buffered tree of its own; those trees
are built first, so that the free tree brings the clock to each gate earlier
by the time behind it. Two groups of the aligner take their clock later than
the tree gives it, through buffers before their clock pins: the result gate
by at least 1.0 ns and the Q operand's bits 8 to 20 by at least 0.45 ns. The
paths into them cross the revision B strip, which revision B's ECO slows,
and their onward paths have over 4 ns (results) and over 0.7 ns (operand).

The flow's timing of routed wires reads the kit's nominal extraction rules
with the capacitance that sign-off takes at each corner: 1.12 times nominal
at the slow corner and 0.88 at the fast one. Its routed repair aims at
0.30 ns of setup slack on the base and 0.35 ns on revision B.

The plan gave the SRAMs a lead of 0.3 to 0.5 ns as the means to close their
read paths. The tree and the routes give less to the correlator's banks. On
sign-off's slow-corner parasitics of the routed base, the SRAM clocks lead
the mean arrival at the ``clk`` registers as follows, and the lead is enough:
every read path keeps 0.53 ns of setup slack or more at the slow corner, and
every write path 0.31 ns or more (``make clock-report`` with
``PARASITICS_DIR``, recorded in the closure record of both revisions).

================================  =========  ==========  ===========
SRAM                              Lead (ns)  Read (ns)   Write (ns)
================================  =========  ==========  ===========
Correlator working array A0       0.26       0.53        1.15
Correlator working array A1       0.16       0.68        1.03
Correlator working array B0       0.12       0.91        1.42
Correlator working array B1       0.10       1.25        1.63
Cross-spectrum 0                  0.20       0.93        3.02
Cross-spectrum 1                  0.11       0.89        2.99
Delay line                        0.44       1.04        0.31
================================  =========  ==========  ===========

Read and write are the worst setup slacks of the paths out of and into each
SRAM at the slow corner, with the 0.22 ns of uncertainty and 5% OCV.

Power
-----

Power is judged on the bench's workload run (``+test=workload``: ``CTRL`` =
0x07, canceller, adaptation and tracking on, the correlator stopped), which is
the block's steady state, at the typical corner with the final layout's
parasitics. Release 1.2 recovers power at unchanged function, footprint and
pins. Its targets are:

===================================  ==================  ==================
Target                               ``loimaa``          ``loimaa_revb``
===================================  ==================  ==================
Workload power, at most 85% of 1.1   58.37 mW (68.68)    58.86 mW (69.26)
Correlator running, ``corr_static``  not above 1.1       not above 1.1
Setup, slow corner, at least         +0.227 ns           +0.278 ns
Hold, fast corner, at least          +0.108 ns           +0.104 ns
===================================  ==================  ==================

IR drop, clock skew, port budgets, scan and the cell ceiling stay as above.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on release 1.1's base, rebuilt from its commit to the
released final DEF (``make release-1.1``), gives 68.68 mW. The sums by unit
and kind come from ``scripts/power_breakdown``, which assigns the flattened
logic to the unit of the registers it feeds (``runs/release_1.2.rst``).

=====================  ========  ==================  ========
Group                  mW        Kind                mW
=====================  ========  ==================  ========
Internal               45.24     Flops               32.72
Switching              23.42     Other logic         13.64
Leakage                0.01      Clock buffers       11.05
Clock                  11.06     Multipliers         7.98
Sequential             32.72     SRAMs               3.27
Combinational          21.63     Clock gates         0.00
Macro                  3.27
=====================  ========  ==================  ========

The flops take almost half. Each of the 5,260 on the free clock burns about
5 uW in its clock pin at 137 MHz whether its data moves or not, and only the
correlator's 762 sit behind a gate (12.7% of 6,022), at 0.04 uW each. Yet nearly every register has a load enable, and
most load once per received sample (23% of cycles on the workload) or only
on a register write or a rare event.

Power plan
~~~~~~~~~~

The causes, largest first, with the fix and the saving that each should give
on the workload:

#. Flop clock pins, 32.7 mW. Registers that rarely load (the sample control's
   staged and programmed values, the tracker's evaluation, the register file,
   about 1,050 flops and 6.1 mW) and the delay line's rings (1,156 flops, one
   entry loading in 5 to 8% of cycles, 5.9 mW) lose about 95% of it behind
   gates; the per-sample registers of the canceller, the weights, the
   aligner and the delay line's shift register (about 1,560 flops, 9 mW)
   lose 77%. A gate goes in front of each register group in the RTL, with an
   enable that is true in every cycle in which a register of the group can
   change, so every register holds the value it holds in 1.1 in every
   cycle. The MAC array's operands, products and accumulators change in
   nearly every cycle and stay free, and so do the registers at the ports
   (the received and reference input registers and the output register),
   whose timing counts from the free tree's latency. Saving about 18 mW, less about 2 mW for
   the gates' own clock pins.
#. Clock tree, 11.1 mW, of which 8.3 mW in 727 leaf buffers (7.2 flops a
   leaf, ``sg13g2_buf_4``). The plan first had the layout copy each gate so
   that one copy drives at most eight flops in place of their leaf buffer.
   Tried on the 1.2 RTL, copies whose eight flops spread out drove them with
   0.6 to 1.6 ns of slew at the slow corner (the kit has one gate size),
   far above the clock limit. Instead each gate keeps the place that
   placement gives it, beside its enable logic, and gets a buffered tree of
   its own; the gates' trees are built first, so that the free tree, built
   after them, brings the clock to each gate earlier by the time behind it.
   A gated tree's buffers toggle only while its gate is open, which should
   save about 3 mW as the copies would have.
#. Setup repair buffers, 5.8 mW in 8,966 cells, and 1.5 mW in slew and
   fan-out buffers. Repair after the tree aims at 0.25 ns of margin. A power
   recovery after it gives back spare slack on paths that have it, about
   1 to 2 mW.
#. Multipliers, 8.0 mW. The MAC array is busy in about 92% of slots, so
   holding its operands in idle slots would save at most 0.6 mW and would
   change compare points; not done.
#. SRAMs, 3.3 mW, all in the delay line's memory, which is already selected
   only for an access. The correlator's six SRAMs and the FFT sit still
   behind the existing gate with the correlator stopped. No fix.
#. Hold buffers, 0.06 mW in 544 cells. No fix.

The correlator keeps its gate and its tree, so its running power should not
rise. The gates' test enables take ``test_mode``, so the ``shift`` mode opens
every gate.

Revision B
----------

Revision B drops the notch's lower edge by a tenth of the block's height,
from 0.6 H to 0.5 H (708 to 590 um), and no macro may sit in the strip that
this takes from the block. The logic is unchanged, so there is no functional
patch. The ECO (``flow/eco.tcl``) works on the base's routed database and
writes its own build:

* It removes the strip's fill, the base's strip blockages and the strip's
  feed (its Metal5 and Metal4 straps and their vias), sets the new outline and
  rows, and trims the Metal1 rails of the rows that now end at the west leg.
* Each received pin moves straight down to the new edge at its own x, so the
  order along the edge is the base's. Every other pin stays.
* The strip's cells are placed folded down about the strip's lower edge at
  half scale, into the band under the strip that held only the received
  path's first registers, placed again from there by wire length (from
  release 1.2), and legalized, with every other cell locked.
* Nets with a moved pin or cell, or with a wire in the band that left the die,
  lose their wires and are routed again; all other wiring stays.
* Fill comes out while cells move, and each base fill cell goes back under
  its name and in its place wherever it still fits.
* Where a moved driver now slews over 0.25 ns on a path that misses the
  margin, it is sized up or buffered, and a repair that only sizes up and
  buffers closes the rest.

SRAMs and clock cells keep their places, and moved registers keep their clock
leaf nets. The ECO writes the pin and moved-instance report, which counts the
moved share both over every instance and without fill cells, against 15%.
Revision B is proved equivalent to the base and signed off under the same
limits, with a ``[frozen]`` table that keeps the base's ports, logic, clock
tree and pins, the received pins aside.

Measured on the outline's own basis (synthesized cells and the SRAMs over the
L, as at RTL freeze), the new L is 54.8% full. Placed and routed, with scan,
the tree and repair, the floorplan check reads 62.8%, against 59.6% for the
base.

Revision history
----------------

========  ==================================================================
Release   Change
========  ==================================================================
1.0       First release.
1.1       Adds the ``OUT_SAT_COUNT`` register and raises the ``ID`` version
          to 2. The change comes after the design freeze and is made as a
          functional ECO on the routed 1.0 layout.
1.2       Power recovery at unchanged function: clock gates in front of
          register groups, each with a tree of its own; targets and plan
          under Power. The port registers stay on the free clock.
1.3       Register port: a reset ends the transfer in flight, and a request
          held through a reset is not executed again. ``STATUS.wrapped`` and
          ``STATUS.recentred`` are set at the sample where their change
          applies. The rule for a second write to a register is stated
          exactly. The base is laid out anew and revision B is its ECO.
========  ==================================================================
