Clock tree, routing and GDS of the six-tap placement
=====================================================

We ran ``make gds views`` from the six-tap placement (2,360 um outline) of
commit d4f6b9a: the clock tree (``flow/cts.tcl``), routing
(``flow/route.tcl``), the final views (``flow/finish.tcl``,
``flow/timing_view.tcl``) and the GDS merge (``scripts/merge_gds.py``).
Slack is at the slow corner with 5% OCV and 0.22 ns of setup uncertainty,
from our own extraction with the platform's rules (nominal RC). Each stage
takes two to three minutes on 8 threads.

=============================  ==============  ==============  ==============
Figure                         Clock tree      Global route    Final
=============================  ==============  ==============  ==============
Setup WNS, TNS (ns)            +0.35, 0.0      -1.25, -18.1    -0.07, -0.10
Hold WNS (ns)                  +0.04           +0.04           +0.12 (fast +0.02)
Global-route overflow                          0 tracks
Router markers                                                 33
Antenna violations                                             0
=============================  ==============  ==============  ==============

The 33 router markers are the received pins, each a short between its pin
shape and the notch, which the router counts as an obstruction: the pins end
exactly on the notch edge. No wire can mend them; the pins must move a little
into the die.

Clock tree
----------

A trunk of six ``sg13g2_buf_8`` takes the clock 1,047 um from the pin to the
centre of the L at (1045, 523). There the clock gate and one root buffer
share the trunk's end, and the tree builder makes the free tree (5,167 sinks,
latency 1.14 to 1.19 ns from its root), the gated tree (556 sinks, 1.08 to
1.12 ns) and the register port's tree (78 sinks, 0.38 ns), each net at 8
loads or fewer.

Before this the gate was one of the free tree's sinks, which put it at the
end of six levels and the correlator's registers 1.3 ns after the rest::

  [WARNING CTS-0928] By the timer the registers of clk lie 1698.8 ps apart
  [WARNING CTS-0928] By the timer the registers of clk lie 415.8 ps apart   (gate at the trunk's end)

The SRAMs' clock pins leave the net before the tree and come back on a
branch of their own from the root of their domain's tree, one buffer at the
centre and one beside each macro, with buffers added until each is at most
0.5 ns ahead of its domain's registers. Hung on inner nets of the tree
instead, their long wires slowed the gated tree, and the leads came out at
-0.24 to +0.35 ns. With the branch, at the clock tree, the leads are 0.38 to
0.49 ns; after routing (``make clock-report``), against the mean of all the
core's registers at the slow corner:

===================  ==========  ======================
Clock, corner        Registers   Insertion min / mean / max, skew (ns)
===================  ==========  ======================
clk, slow            5,730       1.491 / 1.944 / 2.146, 0.654
clk, fast            5,730       0.646 / 0.850 / 0.936, 0.290
reg_clk, slow        78          0.377 / 0.378 / 0.379, 0.002
reg_clk, fast        78          0.164 / 0.165 / 0.165, 0.001
===================  ==========  ======================

SRAMs ahead of that mean at the slow corner: working arrays 0.30 to 0.38 ns,
cross-spectrum 0.28 and 0.37 ns, delay line 0.45 ns. The gated tree ends
about 0.2 ns after the free one, so against their own registers the
correlator's SRAMs lead by 0.4 to 0.5 ns. The skew of 0.65 ns at the slow
corner is mostly that step and the repair's changes to the leaves.

Routing
-------

At 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the global route of the
earlier eight-tap placement overflowed at the mouths of the 40 um gaps
between the SRAMs, where every vertical net across a macro row has to pass::

  [INFO GRT-9010] 1015 gcell edges exceed the adjusted capacity by 2526 tracks
  Metal2 0.45, Metal3 0.35, above 0.15:   511 edges, 688 tracks
  Metal2 0.2, Metal3 0.2, above 0.1:       12 edges, 12 tracks
  no adjustment:                            none

We hold back no capacity now. On the six-tap placement no layer is over 28%
used and no edge overflows; the tightest spot, at the mouth of the gap
between the cross-spectrum banks, is at 120%. The detailed route closed in
seven rounds but for the 33 pin markers.

Vertical wires cannot cross an SRAM, so a net from the correlator's channel
to logic north of the upper row goes round it, up to a millimetre out of its
way (150 nets on the eight-tap placement). The library's 2.5 ns slew limit
let a ``nand2_2`` drive 0.3 pF of such wire. Holding slews to 0.6 ns within
the routing step, and one round of repair on the extracted wires, took the
final slack from -0.79 to -0.07 ns. Further rounds of repair on global routes
did not settle: -3.2, -0.9, -4.8 ns on the eight-tap placement.

Timing from an extraction needs ``write_spef`` and ``read_spef``: without
them the router's timer sees no wires, and an earlier final report of +0.98
ns was without wire load.

Scan shift
----------

``make scan-shift`` traces the eight chains in the routed netlist (817 or
818 flops on ``clk``, 78 on ``reg_clk``) and shifts zeros and then random
bits through all of them at 20 ns, 1,900 cycles::

  SCAN SHIFT PASS: 8 chains, longest 818 flops, 1900 cycles at 20.0 ns

``make scan-shift-broken`` ties the scan input of the middle flop of chain 3
low, and the run fails::

  SCAN SHIFT FAIL: chain 3 of 818 flops, 124 wrong bits

The picture of the routed layout is ``loimaa_route.png``.

Sign-off
--------

``signoff run signoff/loimaa.toml -j 8 --out build/signoff/full`` on this
layout took 31 minutes (drc alone 17) and failed four checks of 30:

==============  ==========================================================
Check           Result
==============  ==========================================================
slack           setup at func, slow: -0.287 ns, 16 of 11,968 endpoints,
                -2.175 ns in all, worst ``u_correlator.u_fft_engine.y_i[13]``
                to ``product_i[31]``; hold +0.061 ns (fast); shift +7.03 ns
electrical      port_buffers: 139 ports meet logic with no buffer between
rtl             182 of 2,592 registers and 10 delay-line SRAM inputs differ:
                the layout's netlist is older than the RTL it is held to
record          no row for loimaa in runs/signoff.csv yet
==============  ==========================================================

drc (0 markers), lvs, routing (0 router markers), antenna, clocks, ir
(0.337%, 4.0 mV), power (68.8 mW), grid, macros and placement passed. Its
clock figures: latency 2.05 ns at the slow corner, skew 0.280 ns, port skew
0.142 ns, clock slew 61 ps. Our final -0.07 ns of setup read -0.29 ns there,
since its slow corner takes 1.12 times the nominal capacitance. A larger
setup margin in the repair on extracted wires (0.25 ns) made the final slack
worse (-0.50 ns), as its new cells rerouted round the SRAM row again.

After that run we raised the setup margin of the repair behind the clock
tree from 0.05 to 0.25 ns. On the same placement, with routing and the rest
unchanged, our final slack went from -0.07 to +0.08 ns (hold +0.08 ns), and
``signoff --only slack,electrical`` read -0.242 ns at func, slow, with 4
endpoints missing by 0.378 ns in all (was 16 and 2.175 ns), the worst now the
write data of a working array, ``u_correlator.u_fft_engine.step[1]`` to
``u_bank_a0.u_sram/A_DIN[20]``. The SRAM's early clock takes its 0.4 ns from
exactly these write paths. The full run above is of the earlier margin.
