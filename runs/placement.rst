Placement of the six-tap RTL
============================

We ran ``make place`` on the RTL of commit 497b784 at ``DENSE_TAPS = 6``:
synthesis at the slow corner, the L floorplan with the SRAM rows, pins and the
power grid, the scan swap, global placement, stitching of the eight chains,
repair and legalization. Figures are at the slow corner (1.08 V, 125 C) with
5% OCV on cells and nets, 0.22 ns of setup uncertainty and ideal clocks.

============================  ==========================================
Figure                        Value
============================  ==========================================
Synthesized cells             59,279 (5,801 registers), 0.788 mm2
Outline                       2,360 x 1,180 um box, L of 2.339 mm2
Synthesized cells and macros  52.2% of the L
Placed cells and macros       57.4% of the L (scan flops, ties, repair)
Setup WNS, TNS (func)         +0.416 ns, 0.0 ns
Setup WNS (shift, 20 ns)      +7.40 ns
Hold WNS (ideal clocks)       -0.63 ns, into the delay line's A_DIN
Scan chains                   7 of 817 or 818 flops on clk, 78 on reg_clk
Largest legalization move     119 um (mean 1.8 um)
============================  ==========================================

The worst functional paths run from ``u_farrow.frac_held[0]`` to
``u_farrow.u_q[14]`` (+0.416 ns) and from ``u_delay_line.bulk_head[0]`` to
``u_delay_line.side_state[1][2][0]`` (+0.433 ns). Hold is left to the clock tree stage:
the SRAM's data inputs need about 1 ns after the clock at the fast corner, and
their clock branch will come 0.3 to 0.5 ns early.

SRAM paths
----------

Every SRAM's read (from ``A_DOUT`` to its register) and write (into its
data, address and enables) meets the slow corner after placement, the
correlator banks' reads by 0.53 ns and more.

=============================  ==============  ===============
SRAM                           Read slack      Write slack
=============================  ==============  ===============
``u_bank_a0``                  0.531 ns        0.649 ns
``u_bank_a1``                  0.641 ns        0.933 ns
``u_bank_b0``                  0.812 ns        1.093 ns
``u_bank_b1``                  1.321 ns        0.825 ns
``u_spectrum0``                0.725 ns        1.675 ns
``u_spectrum1``                0.673 ns        1.281 ns
delay line                     0.779 ns        0.483 ns
=============================  ==============  ===============

Die outline
-----------

OpenROAD 26Q2 keeps a polygon die: ``initialize_floorplan -die_area`` takes
the six corners of the L, cuts the rows to it and writes them as DEF
``DIEAREA`` points, and the power grid stops at the notch without any
blockage. The die is therefore the L itself, and the received pins sit on the
notch's lower edge as a real boundary. signoff's placement, grid and macros
checks passed on the placed DEF of this run, and its placement and routing
checks, ``inside`` among them, passed on a small routed design with pins on
the inner edge of the same kind of outline.

Revision B strip
----------------

The first placements kept the strip at half density with a blockage of
``-max_density 50``. The global placer ignored it and filled the strip, and
the legalizer then pushed the overflow up to a millimetre away: setup went
from +0.36 ns after repair to -3.84 ns after legalization, on the MAC array's
products. We now block every other row of the strip under the notch instead.

=========================  ==============  ================
Strip blockage             WNS after DPL   Largest move
=========================  ==============  ================
density limit of 50%       -3.84 ns        1,009 um
every other row blocked    +0.43 ns        83 um
=========================  ==============  ================

Received stream
---------------

The floorplan check first looked for registers with Liberty's sequential
flag, which a DEF read without Liberty never sets, so its received-path test
passed on nothing. Once it found flops by their pins it reported 17 of the
canceller's capture registers (``u_canceller.captured_i`` and ``_q``) inside
the strip. The placement now puts the 33 first registers of the ``rx_*``
pins into a region 40 um deep right under the strip, and the check passes;
setup stayed at +0.42 ns.

Equivalence
-----------

``make equivalence`` proved the placed netlist, chains stitched and ``scan_en``
held low, equal to the RTL in 30 s: mode replace from both resets, with the
synthesis stages as hints, ``golden_x: dont_care`` for two reads past the end
of short arrays in the delay line, and ``control_rule: off`` for the two
clocks. The first try named no reset and ended inconclusive after seven
minutes, with no relation found between the registers.

Checks seen to fail
-------------------

``scripts/check_floorplan.tcl`` passes on this DEF. On a copy with working
array A0 turned to R0 and ``rx_valid`` moved to the south edge it reported::

    FAIL working array u_correlator.u_bank_a0.u_sram is not MX along the south edge
    FAIL pin rx_valid at (2465.66, 0.0) is not on the notch's lower inner edge
    check_floorplan: 2 failures

``scripts/check_flow.tcl`` (``make ci-flow``) passes in both modes. With an
SDC that adds two false paths naming a port and a pin that do not exist it
failed with four items, the two names and the two empty exceptions.

Not run or not met
------------------

- The clock tree, routing and sign-off timing belong to the back-end stages.
- ``make early`` fails the ``sdc`` check until the sign-off configuration
  gives the scan ports a budget in both modes and every port one in the shift
  mode. With those entries added to a copy, every early check passed.
- The synthesized netlist holds about 59,000 cells against the plan's 32,000
  (see ``first_synthesis.rst``). Sign-off's size bar, 1.5 times the locked
  64,000, still holds.
