Sign-off of the routed block with port buffers and bounded ring indices
=======================================================================

We rebuilt the block from the RTL of commit d5bc571 (``make backend``, 8
threads, under two minutes from synthesis to GDS) and ran
``signoff run signoff/loimaa.toml -j 12 --record --out build/signoff/final``.
It followed the first full run (``backend.rst``), whose electrical and rtl
checks had failed.

Causes and fixes
----------------

* ``electrical``: 139 ports met logic with no buffer between. Placement now
  runs ``buffer_ports`` on inputs and outputs after the chains are stitched,
  so the scan ports are included (114 input and 74 output buffers).
* ``rtl``: the netlist differed from the RTL at two delay-line registers
  (``tag_valid``), and 180 more registers and ten SRAM inputs followed from
  them. The delay line's ring arrays have 10 and 6 entries, and pointer values
  that reset never reaches made a read fall off an array's end, which the RTL
  leaves undefined and synthesis fills in its own way. The ring functions now
  wrap every value of their input into the array, and the direct reads go
  through them. The bench passed unchanged, and ``rtl`` then passed on a
  placed netlist (7 of 7 items, 570 of 18,885 points resting on random
  cycles, all multiplier outputs).

Result
------

=================  =================  =================
Check              First full run     This run
=================  =================  =================
electrical         139 ports          pass
rtl                182 registers      pass
slack (setup)      -0.287 ns          -1.075 ns
slack (hold)       +0.061 ns          +0.07 ns
=================  =================  =================

============================  =====================================
Figure (this run)             Value
============================  =====================================
Verdict                       FAIL: 28 passed, slack failed
Setup, func slow / fast       -1.075 / +2.637 ns
Setup, shift slow             +7.231 ns
Hold, worst (fast)            +0.072 ns
Clock latency, skew           1.964 ns, 0.498 ns
Port skew, clock slew         0.393 ns, 75 ps
Power (workload, typical)     69.3 mW (clock 11.8 mW)
Static IR drop                0.46% (5.5 mV), limit 3%
DRC, router markers           0, 0
Cells (placed), area          69,121, 0.953 mm2; 51.2% of the core
Wire, vias                    3.78 m, 511,059
============================  =====================================

Every other check passed in both runs (drc 0 markers, lvs, routing, antenna,
ir, power, clocks, crossings, equiv, gatesim, coverage, mutants).

Setup at ``func``/slow misses at 17 of 11,968 endpoints, 6.17 ns in all::

  fail setup/func/slow_1p08V_125C: -1.0752 ns (at least 0),
    u_correlator.u_fft_engine.step[0]$_DFF_PP0_/Q to
    u_correlator.u_bank_a0.u_sram/A_DIN[28]

The worst paths are the correlator's write data into the four working-array
banks. The butterfly's final adder feeds the SRAM data inputs without a
register, through about 4.3 ns of select and add logic from the step counter,
and its one output drives all four banks, which span 1.7 mm of the south edge:
the path then carries 2.1 ns of repeated wire (a chain of 13 ``buf_16``). The
banks' clock branch, 0.4 ns ahead of the correlator's registers for the sake of
their reads, takes that much more from the write. The first run missed by less
only because its repair happened to leave the engine nearer the western bank.
The fix lies in the RTL: register the write data beside each pair of banks,
with the write-back moved by two cycles so that reads stay on even and writes on
odd cycles, which needs a third butterfly in flight. Until then the miss stands
in ``signoff/pending``.

Attempt on the clock branch
---------------------------

On a copy of this commit we held the correlator banks' clock lead to 0.15 ns
(three or four more buffers on their branch, the delay line kept at 0.47 ns)
and ran ``--only slack,electrical``::

  fail setup/func/slow_1p08V_125C: -0.42463 ns (at least 0),
    u_correlator.first_segment$_DFFE_PP0P_/Q to
    u_correlator.u_bank_a0.u_sram/A_DIN[26]; 34 of 11968 endpoints miss
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
    u_correlator.u_spectrum0.u_sram/A_DOUT[8] 70.01 fF (at most 64)

The write paths gained 0.65 ns, but the reads, now later against their
registers, pulled the read registers' logic towards the SRAMs and overloaded two
of their outputs. We kept the committed branch. With the slew limit in the
routing step and the repair margin after the tree, this is the third attempt
on the write paths at the layout level; what limits them is the unregistered
write data that one adder sends to four banks, which only the RTL can change.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 01e18d9, at the default 6
threads, rebuilt the block and ran the command in 26 minutes::

  fail record: setup_slack_ns: -0.2655, recorded as -1.0752 (within 0.146)
  fail record: wire_length_um: 3.8523e+06, recorded as 3.7756e+06
  SIGNOFF FAIL loimaa (not signed off): 28 passed; failed: record; open: slack

The thread count changes the placement and routing, so the recorded 8-thread
figures do not match. The slack there is -0.266 ns on the same write paths.
The make stopped at the command's failure, before the project's own checks.
