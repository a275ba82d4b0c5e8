Design review
=============

The plan was reviewed against the statement of work before design work
started, and a second time later from the plan and the requirements alone.
Each row gives the failing case that was shown, its severity, the fix now in
the specification (or the reason for none), and the test or run that covers
it. Bench runs are named after their ``+test`` plusarg (see the testbench
page).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - A MAC pass takes six edges. Started by the next ``rx_valid``, the
       estimate for sample n is late, and after a one-slot gap the update
       lands past the twelve-cycle LMS limit.
     - Every step is timed from the capture of sample n: the pass for
       ``est[n+2]`` reads group g at edge 3 + g, the update from error n
       writes it at edge 4 + g, and the estimate waits in a queue.
     - ``spacing`` (4, 5, 8, 20 cycles, bit-exact against the model); the
       canceller's assertion that every weight takes its error within 12
       cycles; ``FIGURE latency_cycles`` of 3.
   * - DR-2
     - serious
     - The correlator's peak lag became the bulk delay, the window's first
       tap, so each later report cleared the weights.
     - The target is the peak's delay less ``N/2``; a peak inside the
       tracked window is left to the tracker.
     - ``corr_static`` (4 segments) and ``corr_static16``: one re-centring,
       none after later reports, echo energy on the centre tap.
   * - DR-3
     - serious
     - Both captures starting together leave only ``256 - d`` coherent
       products (-13 dB at 200, -33 dB at 250).
     - B captures 256 samples before A; the peak is taken over bins 256 to
       511 and the delay is ``bin - 256``.
     - ``corr_echoes``: echoes at 5, 128, 192 and 250 in one segment, all
       found; the model prints the peak heights.
   * - DR-4
     - serious
     - The Farrow's four samples span three words for an even pointer, so a
       two-word buffer misses one input every other slot.
     - A four-sample shift register fed one sample a slot, none or two in a
       step's slot.
     - ``farrow_steps``: even and odd pointers across steps of +1 and -1.
   * - DR-5
     - serious
     - Shifting the dense weights one tap at a fraction wrap leaves each
       weight a sample from its regressor (residual about 1.9 dB above the
       echo).
     - Weights keep their taps at a wrap; the specification states the
       reading of the wrap rule and why.
     - ``wraps``: drifting echo with wraps both ways; the model prints the
       residual per 64 samples around each wrap.
   * - DR-6
     - serious
     - A core reset just after the core raised acknowledge: ``reg_ack`` rises
       with cleared data. A port reset while the request is in the core's
       synchronizer: the core executes a transfer whose port is in reset.
     - Each reset clears the other end of the handshake through a
       synchronizer, and the flags pass one stage more than the clears.
     - ``reset_sweep``: ``rst_n`` swept over every ``clk`` cycle of a read
       and a write at three ``reg_clk`` phases, ``reg_rst_n`` over a write.
       ``reg_ack`` rises after ``rst_n`` only within two ``reg_clk`` edges and
       with the executed read's data, which is the limit of a clear that needs
       two edges to cross (see the specification's "Resets").
   * - DR-7
     - serious
     - A side tap at +127 with a bulk delay of 40 reads samples not yet
       written; the correlator could return a delay below what the stream
       can serve.
     - The legal read window (15 to 442) is derived; the bulk delay is
       clamped to 16..440; a side tap outside the window is held at zero
       weight. We chose a larger smallest delay over forwarding from the
       pairing buffer, which saves the forwarding multiplexers at the cost of
       about ten samples of reach.
     - ``window``: delay 16, and delay 40 with side taps at +127 (inside,
       delay 167) and -127 (outside: the review's "+127" in the
       specification's sign); ``farrow_steps`` and ``load`` at a lead of 64;
       the delay line's assertion that every read lies in the written
       window.
   * - DR-8
     - serious
     - Revision B shortens the TopMetal1 straps under the notch, so supply
       pins move.
     - The straps and their pins end at the strip's lower edge in the base,
       and the strip's rails are fed from Metal5.
     - The floorplan check; revision B's pin report compares every pin
       shape, supplies included.
   * - DR-9
     - serious
     - The unit table and its per-tap and per-MAC costs disagreed, so the
       choice of ``DENSE_TAPS`` depended on which figure held.
     - Costs derived from bit counts; the table sums to about 30,900 cells
       at eight taps.
     - First synthesis at 6, 8, 9 and 10 taps, counted by module without
       synthesis buffers: six taps came nearest, at 57,705 cells, and the
       specification's *Sizes* section gives the measured cells by unit.
   * - DR-10
     - serious
     - A butterfly that reads in one cycle and writes back in the next has
       1.8 ns for a complex multiply after the SRAM's derated read.
     - Read on even cycles, write seven cycles later on odd cycles through
       write-back registers, one set for each bank pair, four butterflies in
       flight.
     - Placed timing of every bank's read to write-back (met at placement);
       transforms against the model; the correlator's assertions that no
       bank reads and writes in one cycle, that no pass ends with a held
       write and that no spectrum read meets a held write to its row (each
       seen to fire on a mutated copy). The first routed layout missed by up
       to 1.075 ns, since one unregistered adder output drove all four banks;
       with the write-back registers and the cross-spectrum row centred, the
       routed block meets setup at sign-off (``runs/closure.rst``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-11
     - serious
     - An early/late balance over the two halves of eight taps settles the
       echo at tap 3.5 with a fraction of 128, where the interpolator's gain
       at the band edge is 0.42 and the taps leave a residual near -20 dB.
     - The balance leaves out the centre tap ``N/2`` and compares equal
       numbers of taps on each side; re-centring sets the fraction to zero,
       so the peak falls on the centre tap.
     - ``corr_static``: echo energy on the centre tap; the model prints the
       residual half a tap off the centre against the centre tap.
   * - DR-12
     - serious
     - Side taps read raw samples at ``D + offset``, so at a wrap they jump a
       whole sample with their weights (residual 1.6 times the side echo).
     - The effective offsets step against each wrap, so the side taps'
       absolute delays stay put.
     - ``wraps``: effective offsets read back across each wrap; the model
       prints the side-tap residual with and without the compensation.
   * - DR-13
     - serious
     - Each reset cleared flops that the other, running domain samples,
       asynchronously, so the host could take ``reg_ack`` high with part of
       the data cleared.
     - Each cross-domain clear is synchronized to the receiving clock, and
       the minimum reset length covers it.
     - ``resets``; the port's crossing structure in the sign-off crossing
       check.
   * - DR-14
     - serious
     - Re-centring on an echo just above the smallest delay set the bulk
       delay below it, and the tracker could step below it again.
     - The bulk delay is clamped at re-centring and in the tracker, which
       holds the fraction at a limit; a clamped target equal to the current
       delay does nothing.
     - ``window``: re-centring on an echo at 17 clamps to 16.
   * - DR-15
     - serious
     - A gap in the received stream let estimate n+3 overwrite estimate n+2
       in a single holding register.
     - A two-entry estimate queue; each subtraction removes one entry.
     - ``spacing``: the stream with spacings alternating 4 and 8.

Findings from the model and the bench
-------------------------------------

These came from runs of the model and the bench, not from a review. Each is
listed as a weakness of the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-16
     - moderate
     - At six dense taps with a dense step exponent of 2, the weights are too
       noisy for the early/late balance, which no longer rises steadily with
       the echo's offset, so the tracker can step the wrong way (the fraction
       ran from 214 to 74 while the echo drifted up).
     - Closed. Both step fields now reset to 4, inside the legal range of 3
       to 6 that the interface gives at six taps, an RTL change made for this
       finding. The range comes from sweeps of the model. On the ``wraps``
       stimulus with six seeds the fraction fell while the echo drifted up at
       dense steps of 1 and 2 (every seed), and followed both drifts at 3 to
       6. With a drift at the tracker's full rate the lag stayed between 0.58
       and 0.85 samples at 3 to 6, reached 1.15 at 7 and was still growing at
       1.81 at 8. At the old reset value of 10 and a quarter of the full
       rate, after 524,288 samples of settling, the lag grew with the drift
       to a whole sample.
     - ``drift``: only ``CTRL`` written, an echo that drifts up two
       samples at the tracker's full rate and back, every output bit-exact,
       and ``DELAY`` read every 4,096 samples must follow the echo to within
       one sample. Generated at the old reset value and played on the RTL
       before the change, the same case matched every sample and failed on
       the way down, where ``DELAY`` rose by two samples while the echo fell
       by two. The sweeps were run by hand on the model and are not part of
       CI.
   * - DR-17
     - minor
     - A static echo half a sample between taps settles near a fraction of 63
       instead of 128 with the default tracker threshold of 32, which leaves a
       dead zone around the balance.
     - None. The threshold is programmable; the ``wraps`` case uses 4.
     - ``model/analysis.py`` prints the residual on and off the centre tap.

Review of release 1.0
---------------------

These findings came from a clean ``make signoff`` of release 1.0, tried as a
new user would, and from reading its README. They are not about the design.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Finding
     - Fix
     - Test or run
   * - RR-1
     - minor
     - The README said that release 1.0 is tagged ``v1.0``, but a clone of
       main holds no tag.
     - The README names each release's commit in words (1.0 is commit
       5bb2a10) and no tag. ``make`` takes release 1.0's sources from that
       commit in the repository's own history.
     - ``make start`` (part of ``make signoff``) rebuilds release 1.0 and
       checks its final DEF's SHA-256.
   * - RR-2
     - minor
     - The README's release section explained the later commits up to the
       tag in one long sentence.
     - One line for each release, with its commit and verdicts.
     - Reading the README's release section.
   * - RR-3
     - minor
     - The DEF checks (``scripts/check_floorplan.tcl``) ran in OpenROAD, not
       in the router that runs every other layout script, and the router
       stopped at line 83 on the die polygon's point list.
     - The check now reads the die outline in the form that either tool
       gives, and gives the same lines and exit codes in both on the base's
       DEFs and on three bad copies. Revision B's check reads the base's DEF
       into a second database, which the router cannot, so both rules stay on
       OpenROAD. ``tools/README.rst`` gives the errors and the runs.
     - ``make check-floorplan`` and ``make check-floorplan-revb`` in
       ``make signoff``.

Release 1.2
-----------

Release 1.2 recovers power at unchanged function. Its order was read against
the bench, its cases and the sign-off configuration before it was given, and
each finding below has its test or run. RR-4 to RR-7 are the order's own
findings, RR-8 to RR-11 those of the review of release 1.1. The rows say what
has been done; the rows name the runs of the 1.2 RTL and layouts
(``runs/release_1.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Finding
     - Fix
     - Test or run
   * - RR-4
     - major
     - The workload stops the correlator, so a saving in the idle correlator
       could hide a rise while it runs.
     - The correlator keeps its gate and tree; its running power is judged on
       the ``corr_static`` run (``CTRL`` = 0x1F) for 1.1 and 1.2 on both
       levels.
     - ``signoff run signoff/loimaa_corr.toml --only power`` with
       ``-D results=``, ``-D synth=`` and ``-D level=``; 1.1 and 1.2 on
       both levels (``runs/release_1.2.rst``).
   * - RR-5
     - major
     - Deselecting an SRAM in idle cycles changes compare points of the
       proof against 1.1.
     - The plan deselects no SRAM and isolates no operand, so every register
       and SRAM pin is to match 1.1 in every cycle, and the proof leaves no
       compare point out.
     - ``make equivalence-1.1``: the 1.2 synthesis against 1.1's, register
       by register with gates as enables, passes with no compare point left
       out; a copy with one gate's enable tied low fails (exit 1).
   * - RR-6
     - major
     - The frozen start and the proof need release 1.1 in a clean build,
       and 1.1 had no recorded hash.
     - ``make release-1.1`` rebuilds both levels from commit 44ac738 and
       checks final DEF SHA-256 332abd876d3b and 323a291b94af; it is part of
       ``make signoff``.
     - Sign-off of the rebuilt base gave SIGNOFF PASS with every recorded
       figure equal (``runs/release_1.2.rst``); a changed hash makes the rule
       fail (run with a wrong hash, exit 2).
   * - RR-7
     - minor
     - A pending row gives SIGNOFF OPEN, not PASS, and ``--release`` allows
       nothing open.
     - The README claims no release run for 1.2 until both levels pass;
       until then release 1.1 stays the signed-off release.
     - The README's Status and Releases sections. The clean ``make
       signoff`` of commit a50c39d gave SIGNOFF PASS on both levels with
       the pending list empty, and only then were the release runs on its
       layouts claimed (``runs/release_1.2.rst``).
   * - RR-8
     - major
     - Release 1.1's final DEFs had no recorded SHA-256, so nothing showed
       that 1.1 stays buildable.
     - As RR-6.
     - As RR-6.
   * - RR-9
     - minor
     - The base's setup margin in 1.1 is 0.6 ps short of release 1.0's.
     - The 1.2 layout is to restore at least +0.227 ns; the README keeps
       1.1's record as it was.
     - Sign-off of the 1.2 base (``runs/release_1.2.rst``).
   * - RR-10
     - minor
     - In the README's Status, the bullet on sign-off's ``rtl`` check ran on
       into the DRC note.
     - Each has its own bullet.
     - Reading the README's Status.
   * - RR-11
     - minor
     - The README said that the mutant draw had not been made again for the
       1.1 RTL, but sign-off's ``mutants`` check draws from the RTL of each
       run.
     - The README names the run, its RTL and the survivors.
     - Reading the README's Status.

Review of the power plan
~~~~~~~~~~~~~~~~~~~~~~~~

The power plan (specification, Power) was read against the specification,
the 1.1 RTL, the clock tree script and release 1.1's power table by a reviewer
who had no part in it. Nothing was run for it beyond look-ups in the power
table and the kit's slow and fast libraries, so the delays below are library
estimates. The last column now says what the 1.2 RTL and layouts showed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Finding
     - Fix
     - Test or run
   * - RR-12
     - major
     - The clock tree script accepted one gate only. Its sink walk follows
       buffers, so flops behind leaf copies leave the mean arrival that sets
       the SRAM lead, and a copy whose net is not typed as a clock could stay
       in revision B's strip.
     - Commit 4932e00 picked the correlator's gate by name and copied every
       other gate. The copies were dropped (RR-13): each other gate now gets
       a tree of its own, whose nets the tree builder types as clock nets.
       The SRAM lead still counts the flops that the walk through buffers
       reaches, which are the free ones.
     - The tree stage on the 1.2 synthesis; ``make clock-report`` (no clock
       net over eight loads, none in the strip) passes on both levels.
       ``make check-floorplan-revb`` finds no clock cell in the strip but
       fails on revision B's utilization (64.6%, a listed miss).
   * - RR-13
     - major
     - A copy driving eight flops takes 0.27 to 0.35 ns at the slow corner
       with 0.17 to 0.30 ns of slew, against 0.19 to 0.21 ns for the leaf
       buffer, so gated ring flops launch up to 0.2 ns late into the delay
       line's SRAM, whose worst write path has 0.31 ns.
     - Confirmed and worse: on the 1.2 placement, copies whose eight flops
       spread drove them with 0.6 to 1.6 ns of slew (slow corner, placement
       parasitics). Gates get trees of their own instead, built before the
       free tree, which then feeds each gate earlier by the time behind it.
     - ``make clock-report`` on the 1.2 base: the delay line SRAM's write
       slack is 0.55 ns at the slow corner (0.48 in 1.1); sign-off's
       ``clocks`` check passes.
   * - RR-14
     - major
     - Hold gets worse wherever a free flop feeds a gated one (for example
       the MAC operands into the weights), against a fast-corner margin that
       1.1 keeps by 0.8 ps, and chain hops into gated flops in shift mode.
     - Confirmed: the first 1.2 layouts had +0.071 and +0.104 ns in shift
       mode on scan hops from free flops into gated ones. The repair's hold
       margin is 0.12 ns, and gated flops get 0.04 ns more hold uncertainty
       while the flow repairs.
     - Sign-off's slack at the fast corner in both modes on both levels
       (``runs/release_1.2.rst``).
   * - RR-15
     - major
     - Gating the port registers (``captured_i/q``, ``out_i/q``) puts them
       behind the mean arrival that the port budgets count from.
     - The received and reference input registers and the output register
       stay on the free clock.
     - Sign-off's ``slack`` (port budgets) and ``clocks`` (registers on port
       paths near the mean) pass on both levels.
   * - RR-16
     - major
     - The ring saving assumes gates open as rarely as entries load, but an
       enable without the arbiter's grant opens every pending entry while
       its stream wants a read; the sample control's lead and stage
       registers load at every slot start (23% of cycles), not rarely.
     - The stage registers' gates open only where a stage differs. Counted
       on the workload (26,031 cycles): the lead registers' gate opens in
       23.2% of cycles, as the finding says; the stage gates in 0.1 to 0.2%;
       each bulk entry's gate in 4.7% and each side entry's in 7.7 to 7.8%,
       while a side entry's outputs toggle in about 4% of cycles, so ring
       gates do open more often than their entries change. Over the 4,522
       gated flops the gates are open in 10.7% of cycles, weighted by flops.
       Sign-off's figure on the routed layout measures the whole (flops 32.7
       to about 17 mW).
     - ``make gate-openings`` on the 1.2 base's sign-off run: each gate's
       share of cycles with a gated edge, from the run's recorded activity
       (``runs/gate_openings_1.2.txt``); it fails on a run whose activity
       lacks a gate's pin (tried). Sign-off's power and ``make
       power-breakdown`` on the 1.2 base.
   * - RR-17
     - major
     - A mutant that only widens an enable changes power alone, and no run
       can kill it; in the ``test_mode`` run every gate is open.
     - Survivors in new logic are listed with the reason no legal stimulus
       reaches them; a failed bar goes on the pending list.
     - Sign-off's ``mutants`` on the 1.2 RTL passes both bars (27 of 30,
       17 of 20). Two of its six survivors lie in new logic: one that no
       stimulus reaches, and one that the locked bench misses, both listed
       with their reasons (``runs/release_1.2.rst``). A widened enable also
       passes ``make equivalence-1.1``, since each register keeps its own
       load condition behind its gate (tools notes). On the 1.3 RTL the
       bench's ``status_events`` case catches the second (18 of 20 in the
       release runs, ``runs/release_1.3.rst``).
   * - RR-18
     - major
     - The equivalence proof must take the gates as load enables, the layout
       adds copies that the synthesis lacks, and the sign-off configuration
       is still release 1.1's patch set-up.
     - The proof reads gates as enables (``GATES_AS_ENABLES=1``); the layout
       adds no gate copies; the sign-off configuration judges the 1.2 base
       from its own synthesis with a ``[frozen]`` table against 1.1's base.
     - ``make equivalence-1.1`` passes; sign-off's ``equiv``, ``rtl`` and
       ``frozen`` pass on both levels.
