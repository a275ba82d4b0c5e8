Setup closure: write-back registers, extraction and the cross-spectrum row
===========================================================================

The last full run before this one (``final_signoff.rst``) missed setup at the
slow corner by 1.075 ns, on the correlator's write data into its working-array
banks. This record follows the fix from the RTL to a full sign-off run that
passes. All builds are ``make backend`` at the default six threads. The RTL is
that of commit 69f04e7 throughout; later commits changed only the bench and
the flow.

Write-back registers (commit 69f04e7)
-------------------------------------

The butterfly's result, its address and its write enable are now held in
write-back registers for two cycles, with one set of data registers for each
pair of banks, and written on the next odd cycle. Each pass gains a drain group
of four cycles. The bench passed 16 of 16 items unchanged; coverage and mutants
passed. Two new assertions (no pass ends with a held write; no spectrum read
meets a held write to its row) fired on mutated copies: a pass ended without
its drain group, and a spectrum write-back address taken from the read group.

On the committed floorplan, ``signoff run ... --only slack,electrical,clocks``
then read::

  fail setup/func/slow_1p08V_125C: -0.48425 ns, u_correlator.u_spectrum1.u_sram/A_DOUT[25]
    to u_correlator.u_fft_engine.spectrum_data1[25]; 24 of 12378 endpoints miss
  fail slew/func/slow_1p08V_125C: load_slew24020/A 2.8 ns (at most 2.507)

The write paths were met. The misses were the cross-spectrum reads, the
capture multiplexer into bank B1 and the butterfly's multipliers, and each
crossed the cross-spectrum row: the row sat flush with the east edge and
closed the channel's east end, so registers north of the row reached the
banks round its west end. The net behind the slew miss ran 3,524 um between
two buffers 200 um apart.

The flow's own timing of the same layout read -0.07 ns.

Extraction against sign-off
---------------------------

We compared the flow's SPEF with the one that the sign-off command extracts, net by
net (16,598 nets with more than 50 ohm):

=====================  ======  ==============================  ================================
Flow resistance        Nets    Sign-off / flow, rules (median)  Sign-off / flow, LEF resistance
=====================  ======  ==============================  ================================
50 to 200 ohm          15,065  4.59                            2.08
200 to 500 ohm          1,209  2.48                            1.56
500 to 1,000 ohm          188  2.07                            1.08
over 1,000 ohm            136  1.65                            0.99
=====================  ======  ==============================  ================================

The extraction rules give the vias a tenth of the technology LEF's 20 ohm a
cut, so long nets with many vias read too fast. With ``-lef_res`` the long nets
agree within a few percent. Capacitance agreed within 3%, before the slow
corner's factor of 1.12. The routing, final and timing-view steps and the clock
report now extract with the LEF's resistance. The routed repair aims 0.15 ns
beyond zero and makes two rounds at most. Its first version compared the
slack in seconds with a margin in ns and always ran both rounds; that is
fixed.

With this extraction the flow read the committed floorplan at -1.68 ns after
detailed routing and -0.62 and -0.75 ns after its two repair rounds. The worst
paths were the multipliers, from ``x_i`` at (2064, 249) in the channel to
``product_i`` at (2170, 650) north of the row: a 5.3 ns multiply with 1 ns
left for wire.

Layout attempts
---------------

=========================================  ===================================================
Attempt                                    Result
=========================================  ===================================================
All 768 correlator registers held in the   placement -1.87 ns; global routing failed, 7,179
channel by a region                        tracks over, 1,619 nets across the edge of the
                                           channel's east part against 1,132 tracks
Channel 250 um tall, no region             placement +0.04 ns; -2.17 ns after routing (rules
                                           extraction) on the engine's own paths, which the
                                           longer channel spread out
Channel 250 um tall, registers in a region global routing failed: 1,255 nets across the
                                           edge north of the cross-spectrum row against 1,126
The multipliers' 136 registers held in a   placement +0.08 ns; global routing failed: 1,068
600 um region mid-channel                  nets into the channel's east pocket against 931
                                           tracks
Cross-spectrum row centred, 120 um gap,    flow +0.17 ns; sign-off +0.039 ns
multipliers' region
Cross-spectrum row centred, 120 um gap     flow +0.29 ns; sign-off +0.238 ns, but repair had
                                           taken out the ``rx_valid`` port buffer
                                           (``electrical``)
The same, port nets kept from repair       flow +0.32 ns; sign-off +0.117 ns (below)
=========================================  ===================================================

Centring the row opens the channel at both ends and in the middle, which is
what the global router's messages asked for. We kept the simpler layout
without a region. The signal port nets are now ``dont_touch`` after
``buffer_ports``. A first version set the supply ports' nets too, which kept
``global_connect`` off the fill and clock cells (``grid`` and ``ir`` failed in
a full run that we stopped).

Full sign-off (commit a46d6df)
------------------------------

``signoff run signoff/loimaa.toml -j 12 --record --out build/signoff/loimaa``,
29 minutes::

  SIGNOFF PASS loimaa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ===========================================
Figure                        Value
============================  ===========================================
Setup, func slow/typ/fast     +0.117 / +1.703 / +2.429 ns
Setup, shift slow             +7.526 ns
Hold, worst (fast)            +0.095 ns
Clock latency, skew           2.015 ns, 0.379 ns
Port skew, clock slew         0.259 ns, 83 ps
Power (workload, typical)     68.6 mW (clock 11.0 mW)
Static IR drop                1.05% (12.6 mV), limit 3%
DRC, router markers           0, 0
Cells (placed), area          70,480, 0.974 mm2; 52.0% of the core
Synthesized cells             59,995 (57,601 logic cells, 6,006 registers)
Wire, vias                    3.66 m, 531,292
Coverage                      lines 99.45%, branches 99.09%
Mutants                       93.3% of 30; control 85% of 20
============================  ===========================================

The figures are recorded in ``signoff.csv``. The flow's own router still
reports 33 markers where the received pins end on the notch edge. It counts
the notch as an obstruction and says that no wire mends them. The sign-off
routing check counts none. A build with the pins 10 nm inside the edge gave
33 spacing markers in place of the shorts, so the pins stay on the edge.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit f25cfb0, at the default six
threads, took 37.5 minutes. Its final DEF had the same SHA-256 as the build
above, and the command compared the recorded figures::

  SIGNOFF PASS loimaa: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_floorplan: pass
  Clock report loimaa_func clk slow: 5935 registers, insertion 1.533 min 1.929 mean 2.190 max, skew 0.657 ns
  SCAN SHIFT PASS: 8 chains, longest 847 flops, 1958 cycles at 20.0 ns
  SCAN SHIFT FAIL: chain 3 of 847 flops, 124 wrong bits      (the broken-chain run, as it should)
  FOURSTATE PASS 1601 checks                                 (three seeds)
  cell count FAIL: 58131 cells against about 32000 (+82%, allowed 25%)
  own checks: 6 run, failed: cell-count

The clock report measures at every register, so its skew (0.657 ns at slow)
is wider than the figure of the sign-off command's ``clocks`` check. After
routing, the six correlator SRAM clocks arrive 0.10 to 0.29 ns ahead of the
mean of all ``clk`` registers at the slow corner, and the delay line's 0.40
ns ahead, so the correlator's banks miss the plan's lead of 0.3 to 0.5 ns. After the tree they were 0.30 to 0.41 ns
ahead of their own branch's registers (``4_cts.log``). The cell count at 6,
8, 9 and 10 dense taps was 58,131, 58,850, 66,149 and 66,571. The
write-back registers add about 200 registers and 700 cells to the
correlator, and six taps still come nearest to 32,000. The make exits with
an error for the cell count alone. A CI run on a fresh clone of the same
commit failed its equivalence step, because the netlist export could not
take the scan ports off their ``dont_touch`` nets. Commit 13462e8 fixes the
export, and the step then passed.

A later commit wrote the flow's extraction, its incremental repair and its
fill and detailed route once each, as procedures. ``make backend`` after it
gave a final DEF with the same SHA-256, so the figures above stand for it.
