Runs
====

One row per run that decided something. Each has a record beside this file.
Figures are at the slow corner with 5% OCV and 0.22 ns of setup uncertainty;
hold is the worst over the corners. Area is the cells' area, macros aside.

====================  =========  ========  ========  =========  ========  ========  ==========  ===================
Run                   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (mm2)  Record
====================  =========  ========  ========  =========  ========  ========  ==========  ===================
first synthesis       synthesis                                                     cells only  first_synthesis.rst
six-tap placement     placement  +0.416    0.0       -0.63                          1.344       placement.rst
six-tap routed        sign-off   -0.287    -2.175    +0.061     0         0         0.940       backend.rst
port buffers, rings   sign-off   -1.075    -6.17     +0.072     0         0         0.953       final_signoff.rst
clean make signoff    sign-off   -0.266              +0.080     0         0         0.957       final_signoff.rst
write-back registers  sign-off   -0.484                                                         closure.rst
centred spectrum row  sign-off   +0.117    0.0       +0.095     0         0         0.974       closure.rst
clean make signoff    sign-off   +0.117    0.0       +0.095     0         0         0.974       closure.rst
step reset (rtl4)     slack      +0.149    0.0       +0.028               0                     revb.rst
port flops (rtl6)     slack      +0.174    0.0       +0.095               0                     revb.rst
hold 0.06 (base)      sign-off   +0.227    0.0       +0.108     0         0         0.962       revb.rst
first ECO (old base)  slack      +0.259    0.0       +0.110               0         0.980       revb.rst
revision B            sign-off   +0.278    0.0       +0.104     0         0         0.966       revb.rst
rerun 1.6d, base      sign-off   +0.227    0.0       +0.108     0         0         0.962       revb.rst
rerun 1.6d, B         sign-off   +0.278    0.0       +0.104     0         0         0.966       revb.rst
release 1.1, base     sign-off   +0.226    0.0       +0.109     0         0         0.965       release_1.1.rst
release 1.1, B        sign-off   +0.307    0.0       +0.110     0         0         0.968       release_1.1.rst
1.1 rebuilt, base     sign-off   +0.226    0.0       +0.109     0         0         0.965       release_1.2.rst
1.1 corr_static       power                                                                     release_1.2.rst
1.1 rebuilt, B        sign-off   +0.307    0.0       +0.110     0         0         0.968       release_1.2.rst
1.2 gated trees       subset     +0.319              +0.071                                     release_1.2.rst
1.2 hold 0.12         slack      +0.279              +0.104                                     release_1.2.rst
1.2 gated hold        sign-off   +0.309    0.0       +0.133     0         0                     release_1.2.rst
1.2 base              sign-off   +0.272    0.0       +0.133     0         0         1.002       release_1.2.rst
1.2 revision B        sign-off   +0.183    0.0       +0.119     0         0         1.006       release_1.2.rst
1.2 corr_static       power                                                                     release_1.2.rst
1.2 skew, extraction  timing     +0.392              +0.143                                     release_1.2.rst
1.2 base, 74e88f3     sign-off   +0.378    0.0       +0.146     0         0         1.011       release_1.2.rst
1.2 B, 74e88f3        sign-off   +0.392    0.0       +0.143     0         0         1.012       release_1.2.rst
1.2 B, clock fixed    sign-off   +0.396    0.0       +0.144     0         fail      1.015       release_1.2.rst
1.2 corr_static (2)   power                                                                     release_1.2.rst
1.2 B, repair fixed   timing     +0.404              +0.144                                     release_1.2.rst
1.2 base, a50c39d     sign-off   +0.378    0.0       +0.146     0         0         1.011       release_1.2.rst
1.2 B, a50c39d        sign-off   +0.404    0.0       +0.144     0         0         1.014       release_1.2.rst
1.2 corr_static (3)   power                                                                     release_1.2.rst
1.3 base, first       timing     +0.401              +0.141                                     release_1.3.rst
1.3 B, first          timing     +0.413              +0.137                                     release_1.3.rst
1.3 corr_static       power                                                                     release_1.3.rst
1.3 base, 43c2e4d     sign-off   +0.401    0.0       +0.141     0         0         1.017       release_1.3.rst
1.3 B, 43c2e4d        sign-off   +0.413    0.0       +0.137     0         0         1.018       release_1.3.rst
====================  =========  ========  ========  =========  ========  ========  ==========  ===================

The ``corr_static`` rows are power runs of the correlator running (``CTRL`` =
0x1F): 79.15 / 79.74 mW on 1.1's base / revision B, 61.04 / 61.26 mW on
1.2's first layouts (8632cb7), 61.20 / 61.30 mW on those of 74e88f3, and
61.20 / 61.50 mW on those of a50c39d (the base's layout is the same). The
revision B rows of 74e88f3 fail only ``frozen`` (one moved clock buffer);
"B, clock fixed" is the layout of commit 207ab1c, whose ``grid``, ``ir`` and
``drc`` failed (948 fill pins cut off from VDD), taken back. "B, repair
fixed" is ``signoff run ... --only frozen,grid,timing`` on the layout of
a50c39d's ECO, which fixes the clock cells during the routed repair alone;
the a50c39d rows are its clean ``make signoff``, both SIGNOFF PASS.

Revision B checks
-----------------

Revision B is checked against the routed base by two targets. ``make
check-floorplan-revb`` runs ``scripts/check_floorplan.tcl`` on
``build/loimaa_revb/6_final.def`` with ``REVISION=b`` and the base's
``6_final.def`` as ``BASE_DEF_FILE``. ``make equivalence-revb`` proves
``build/loimaa_revb/6_final.v`` against the base's ``6_final.v`` with the
equivalence checker (``tools/``). Revision B's layout did not exist yet, so
every run below used the base's files or copies of them edited in ``/tmp``,
and the logs are in ``build/revb_checks/``. On the layout that ``make revb`` then built (commit 64f72b3),
both targets passed: the floorplan check at 62.8% of the new L, and the
equivalence checker with "No difference was found" (``runs/revb.rst``).

For revision B the floorplan check keeps the base's checks with revision B's
numbers. The notch corner must be at 0.6 W and 0.5 H, and the utilization
bounds of 50 and 60% scale with the ratio of the two L areas (1.05) to 52.5
and 63.0%. The strip blockage check is left out, since the strip lies outside
the die. It adds that the bounding box and the notch's west edge equal the
base's, that no row and no cell driving a clock net lies in the strip, that
every pin other than ``rx_*`` has the base's shapes and layers (supplies
included), and that the 33 received pins keep the base's order from west to
east. The hand-made revision B came from a base DEF by a script outside the
repository. It moved the notch edge of ``DIEAREA`` to y = 590 um, cut the rows
that cross the strip at the notch's x, moved the cells above the new edge 40 um
below it, removed the supply shapes there and moved the received pins down by
118 um. Its cells overlap and its signal wires still cross the strip, so it
tests the check and nothing else.

====================================================  ========  =====================================================
Floorplan check input                                 Verdict   Failures
====================================================  ========  =====================================================
base ``3_place.def``                                  pass      none (58.4%, strip 51% blocked)
base ``6_final.def``                                  fail      utilization 60.1%, ``clkbuf_leaf_728_clock_free``
                                                                in the strip
base ``6_final.def``, one Metal5 segment of net       fail      as above, and ``_000072_`` routed on TopMetal1
``_000072_`` moved to TopMetal1
base ``6_final.def`` given as revision B              fail      notch corner at (1416.0, 708.0), rows ROW_153 to
                                                                ROW_181 in the strip, ``clkbuf_leaf_728_clock_free``
                                                                in the strip, utilization 60.1% (32 in all)
hand-made revision B from ``3_place.def``             pass      none (61.3%, 165 of 165 pins unmoved)
the same with ``rx_i[0]`` and ``rx_i[1]`` swapped     fail      received pin 15 from the west is ``rx_i[0]``
the same with ``ref_i[3]`` 0.96 um higher             fail      ``ref_i[3]`` at y 783.74, the base has 782.78
hand-made revision B from ``6_final.def``             fail      utilization 63.1%, outside 52.5 to 63.0%
the same with ``clock_sram_gated`` in the strip       fail      as above, and ``clock_sram_gated`` in the notch and
                                                                in the strip (a ``buf_16`` on a clock net)
revision B without ``BASE_DEF_FILE``, or with a       fail      exit 1 before any check
missing one
====================================================  ========  =====================================================

The routing-layer check used to stop with a Tcl error on every routed DEF,
because it asked a wire for its length on one layer, which the database does
not offer. It now walks each wire and collects its layers, and the third row
shows it failing. ``make check-floorplan`` reads the placed DEF, so the error
had not shown there.

The equivalence run compares registers one to one by name and holds no input,
so the scan ports, ``scan_en`` and ``test_mode`` are compared too. The base's
final netlist against itself gave 31,441 compare points on each side (74
outputs, 30,033 register inputs) and no difference.

==========================================================  ==============  ===================================================
Equivalence input (against the base's ``6_final.v``)        Verdict         Difference
==========================================================  ==============  ===================================================
the same netlist                                            equivalent
every ``nand2_1`` and ``buf_1`` sized up, two inverters     equivalent
on the D net of ``u_canceller.captured_i[10]``
``_055132_`` made a ``nor2_1`` from a ``nand2_1``           not equivalent  data of ``u_canceller.u_tap_weights.weight_i[0][23]``
``SCD`` of ``u_canceller.captured_i[0]`` on its own D net   not equivalent  data of ``u_canceller.captured_i[0]``
==========================================================  ==============  ===================================================

The last pair passes when ``scan_en`` is held low, which is why the run holds
nothing. Both targets were also run through make with ``REVB_RESULTS`` set to
a folder holding the hand-made DEF from ``3_place.def`` and the resized
netlist (pass and equivalent). Without ``build/loimaa_revb`` both fail.

Open points. The routed base fails its own floorplan check on utilization
(60.1% against 60%, a bound set for placement, before the clock tree and the
repairs after it add 1.7 points) and on ``clkbuf_leaf_728_clock_free`` in the
strip. Revision B inherits the first. The same cells over the smaller L give
63.1% against 63.0%, so the real revision B will fail there unless its cell
area falls. The check reads no signal wire in the notch or the strip, in either
revision, and the hand-made revision B above passed with its wires still there.
Neither target has run on revision B's own layout.

Pictures
--------

The layout pictures are drawn with KLayout's Python module by
``scripts/picture_place.py`` and ``scripts/picture_route.py``. ``make
pictures`` draws all four for the build in ``RESULTS`` and names them after
``DESIGN``, so ``make pictures RESULTS=build/loimaa_revb DESIGN=loimaa_revb``
will draw revision B. The rules read a finished build and never start a stage.
The pictures below were drawn from ``build/loimaa``.

===========================  ==========================================  ==========================================
Picture                      Drawn from (SHA-256 prefix)                 Shows
===========================  ==========================================  ==========================================
``loimaa_place.png``         ``3_place.def`` (``bccbd58ae5dc``)          cell density in 20 um bins, SRAMs, signal
                                                                         pins, the strip and the ``rx_capture``
                                                                         region
``loimaa_overview.png``      ``3_place.def`` (``bccbd58ae5dc``)          the same at 640 px with only the colour
                                                                         bar, for the README
``loimaa_route.png``         ``6_final.gds`` (``d2341cc13e4b``), made    one panel per metal layer from Metal1 to
                             from ``6_final.def`` (``4916f6b92a69``)     TopMetal1, with the detail window boxed
``loimaa_route_detail.png``  the same GDS                                a 40 x 22.5 um window from (1502, 449) um
                                                                         with every metal and via layer
===========================  ==========================================  ==========================================

Density is the standard-cell area in a bin over the free row area there, which
is the rows less the SRAMs and the placement blockages. Bins with less than a
fifth of their area free, such as those under the SRAMs and their halos, are
left white. In this build the median bin is at 58%, the 95th percentile at 72%
and the fullest at 100%. The dark band just under the strip is the
``rx_capture`` region (x 1416 to 2350 um, y 538 to 578 um), which holds only
42 cells. The strip is outlined where the one-row placement blockages lie (x
1406.0 to 2349.6 um, y 578.3 to 695.5 um), that is the band from 0.5 to 0.6 H
moved down by the core margin onto the rows. Where there are no such
blockages, as in revision B, nothing is outlined and the log says so. Signal
pins are drawn as markers (130 on Metal2, 66 on Metal3). The supply pins are
the TopMetal1 straps and are not marked.

The routed pictures read the GDS, in which supply and signal wires share their
layers, so both are drawn. The GDS was merged again from the same final DEF
while the pictures were being made, and its SHA-256 prefix went from
``da7dde90dce3`` to ``d2341cc13e4b``. The pictures drawn from the two are
identical pixel for pixel. The detail window sits by default at 0.645 W and
0.39 H, in the east leg under the strip where all six metal layers carry wires,
and each layer is hatched so that the ones below show through. ``--detail``
moves it.

Revision B has no build yet, so neither script has drawn it. The placement
script was run on a copy of the base's placed DEF with the notch edge moved to
0.5 H and the strip blockages removed, and it drew the new L without a strip
outline. The route script has read only the base's GDS. A missing input stops
both, for example ``make pictures RESULTS=build/loimaa_revb
DESIGN=loimaa_revb`` ends with ``picture_place: no
build/loimaa_revb/3_place.def`` and a failed make.

Hand-off views
--------------

``make views`` built the base's views into ``build/handoff/loimaa/`` in about
12 seconds with ``FLOW_THREADS=4``, from the DEF that the base's full sign-off
run judged (SHA-256 prefix ``4916f6b92a69``, verdict PASS). The three timing
sessions reported the worst slack of the views' own timing, close to
sign-off's figures for the same layout:

======  ===============  ==============  ===============  ==============
Corner  Setup, views     Setup, signoff  Hold, views      Hold, signoff
======  ===============  ==============  ===============  ==============
slow    +0.12 ns         +0.117 ns       +0.32 ns         +0.337 ns
typ     +1.73 ns         +1.703 ns       +0.17 ns         +0.186 ns
fast    +2.44 ns         +2.429 ns       +0.09 ns         +0.095 ns
======  ===============  ==============  ===============  ==============

``make check-views`` then passed all 26 checks of ``scripts/check_views`` on
the base and failed on revision B, whose build had no final files:
``views: /work/main/build/loimaa_revb/6_final.gds is missing; loimaa_revb must
be routed and signed off first``.

The check was seen to fail on bad inputs, each written to ``/tmp``:

==============================================  ====  ===========================================================
Input                                           Exit  Lines that failed
==============================================  ====  ===========================================================
LEF with ``rx_i[3]`` moved 10 um along the      1     ``LEF pin shapes: 1 differ: rx_i[3] (+10, +0) um``,
notch edge                                            ``LEF pins clear of obstructions: covered: rx_i[3]``
LEF with one ``RECT`` turned into an unknown    1     ``parse: ...:2356: unread statement RECTANGLE 1783.1 707.2 ;``
statement
Typical Liberty cut off at 300,000 bytes        1     ``parse: ...loimaa_typ.lib: Liberty: values( never closes``
==============================================  ====  ===========================================================

Revision B's path was tried on a hand-made stand-in, the base's final DEF
with the notch edge moved to 590 um and the received pins moved down to it,
read into a database of its own. The LEF script drew the L with the new
notch, and the check passed every LEF, pin and outline line against that
DEF. It failed only its sign-off record line, as it should,
since no sign-off run judged that DEF. The base's LEF checked against the same
DEF failed the outline, the 33 received pins (each 118 um off) and the
obstructions, which then reached outside the outline.

Revision B's ECO then wrote its final files into ``build/loimaa_revb/``
(16:07 build, DEF SHA-256 prefix ``f29456b01baa``), but no sign-off run has
judged them yet. ``make views-loimaa_revb`` and ``make pin-table-loimaa_revb``
therefore stop, because ``build/signoff/loimaa_revb/report.json`` is
missing. The LEF script, run by hand on that database, gave the L with its
notch floor at 590 um, and its outline, all 198 pins and its obstructions
matched that DEF. The design is still named ``loimaa`` there,
and a trial pin table placed the 33 received pins at the base's x positions.

A slow model written once without the SDC's derates, outside ``make views``,
kept the same clock insertion delays and clock to output arcs, and its input
checks were 0.1 to 0.2 ns lower. The hand-off models therefore carry the
block's derates on their checks only. The typical and fast views and revision
B's views have not been compared against any other timer, and the LEF has not
been read by a chip-level placer or router.
