Both revisions: the base's open items and revision B by ECO
============================================================

This record follows the base from its signed-off layout of commit f0058ca
through three changes, and revision B from its first ECO to sign-off. Every
build is ``make backend`` (or ``make revb``) at the default six threads.

Router markers at the received pins
-----------------------------------

The flow's router reported 33 markers, one for each ``rx_*`` pin, all of the
same kind::

  violation type: Short
    srcs: net:rx_i[15] obstruction:
    bbox = (1468.7000, 707.9990) - (1468.9000, 708.0010) on Layer Metal2

The database models the L as its bounding box with a system blockage on every
layer over the notch, and the router reads a pin shape that ends on the notch
edge as a short to that blockage. Pins moved 10 nm inside had given spacing
markers instead. Around each pin on the notch edge the blockage now steps
back by the layer's spacing (``clear_notch_pins`` in ``flow/setup.tcl``,
called before the detailed route and again by the ECO on the new edge), so a
pocket of exactly that spacing stays free and no wire can reach past the
edge. The detailed route of the base came out bit for bit the same (final DEF
SHA-256 4916f6b9), and the router's own check fell from 33 markers to 0. The
ECO's detailed route and the final check of both levels report 0.

Step reset values (DR-16)
-------------------------

Model sweeps put the legal range of both step exponents at 3 to 6 at six dense
taps, and the reset value of 10 above it (``doc/design_review.rst``, DR-16).
Both fields now reset to 4 in the register file and in the per-sample control
(commit 7ad94ad), and the new ``drift`` case shows the tracker following a
drifting echo from the reset values. That is an RTL change, so the base was
rebuilt from synthesis. The new layout read, at sign-off's slack check:

=========================================  ===========  ==========  ================================================
Build                                      Setup (ns)   Hold (ns)   Worst hold path
=========================================  ===========  ==========  ================================================
f0058ca, signed off                        +0.117       +0.095      scan input
RTL of the step change (run ``rtl4``)      +0.149       +0.028      ``scan_in[4]`` to ``a_data0[25]`` SCD
scan inputs held 0.08 ns more (``rtl5``)   +0.289       +0.082      ``rx_i[3]`` to ``captured_i[3]``
every input port's first flop (``rtl6``)   +0.174       +0.095      scan link ``prod_3[0][10]`` to
                                                                    ``spectrum_data0[28]`` SCD
hold repair aims 0.06 ns (``rtl7``)        +0.227       +0.108      
=========================================  ===========  ==========  ================================================

The shortest hold paths run from an input port, through its buffer alone, to
its first flop, with no minimum delay outside the block. The flow repaired hold
to 0.03 ns and sign-off met these paths by about that. The first flops behind
every data input now get 0.08 ns more hold uncertainty during repair, and hold
repair aims 0.06 ns (commit d9e4221). The same commit carries the strip's
clock keep-out up to the row above its last blockage: the base had a clock
buffer, ``clkbuf_leaf_728_clock_free``, in that row, which lies in the strip.
The tree step of the rebuilt base moved 36 clock cells out of the strip.

Revision B
----------

The ECO (``flow/eco.tcl``) reads the base's final database and writes
``build/loimaa_revb``. Judged by the flow's own extraction after its detailed
route, the attempts went as follows. The first eight ran on the base of
commit f0058ca, the last three on the rebuilt base.

===  ===================================================  ===========  =====================================================
#    Placement of the strip's cells                       WNS (ns)     What decided it
===  ===================================================  ===========  =====================================================
1    one row below the strip, fill removed below it       (none)       115 cells found no gap: the freed sites lie between
     until twice their width was free                                 cells that stay, most narrower than a flop
2    as 1, the cells of those rows may give way           -5.96        2,171 cells moved over 12 rows, up to 929 um
3    folded down about the strip's lower edge             -1.05        multipliers of the MAC array split across the fold
4    as 3, with the stock repair and fill removed         -3.81        the repair resized 2,391 cells, 1,222 of them down,
     round each new cell                                               took out 37,675 fill cells and moved cells 637 um
5    as 4, repair by sizing up and buffering only         -6.74        new cells still moved up to 731 um to find room
6    the global placer on the strip's cells alone         -1.41        worse than the fold; 102 cells moved over 12 rows
7    fold, with all fill out and put back by name         (none)       strip cells pushed 1,130 um west: the received
                                                                       path's region barred them from the empty band under
                                                                       the strip
8    as 7 with that region removed, fold at half scale    +0.34        sign-off setup +0.259 ns, hold +0.110 ns
9    as 8 on the rebuilt base                             -0.28        the repair stops by its own costs on long nets of
                                                                       weak moved drivers (0.83 ns on one xor2_1)
10   as 9, such drivers sized up or buffered first        +0.40        floorplan check: rails of the row that straddles
                                                                       the new core edge still reached into the notch
11   as 10, that row ends at the west leg too             +0.37        floorplan check and equivalence pass
===  ===================================================  ===========  =====================================================

Attempt 11 is the ECO as committed. It moved 2,648 cells out of the strip and
removed 3,007 fill cells there. Its pin and moved-instance report
(``runs/loimaa_revb_eco_report.txt``, written by ``flow/eco.tcl`` in ``make
revb``) gives the moved share as 6.29% of every instance and 3.99% without
fill cells, against 15%. The flow places no tap cells.

On that build, ``make check-floorplan-revb`` passed (62.8% of the new L placed)
and ``make equivalence-revb`` proved revision B's final netlist equal to the
base's (exit 0, "No difference was found").

Both levels from a fresh clone
------------------------------

``make signoff`` ran in a fresh clone of commit 64f72b3 at the default six
threads and took 67 minutes. It rebuilt both layouts bit for bit (final DEF
SHA-256 0153ce6c9d47 for the base and 4ade29fc917d for revision B, the same as
the development builds) and wrote the same pin and moved-instance report.

=====================  =======================  =======================
Figure                 ``loimaa``               ``loimaa_revb``
=====================  =======================  =======================
Verdict                SIGNOFF PASS, 30 checks  30 passed, ``record``
                                                failed (below)
Setup, slow            +0.227 ns                +0.278 ns
Setup, typical, fast   +1.979, +2.581 ns        +1.808, +2.460 ns
Hold, fast             +0.108 ns                +0.104 ns
IR drop                1.00%                    0.88%
Power, workload        68.5 mW                  69.1 mW
Clock skew, port skew  0.458, 0.297 ns          0.451, 0.295 ns
Cells placed           68,755                   68,983
Moved, rerouted        (base)                   2,741 cells, 4,532 nets
=====================  =======================  =======================

Revision B's run failed only its record::

  FAIL  record       17 of 18 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): moved_share

Its moved share is a goal of its own configuration, and the run that recorded
revision B's figures had not included the goals. A run of its bench, frozen
and goals groups with ``--record`` wrote it (3.99%, over the base's 68,762
cells, as the configuration counts it since commit 6971ff2; the clone's run
still divided by every instance and read 1.80%). The project's own checks
passed on both levels: the floorplan checks, the clock reports, scan shift
and its broken-chain run, four-state, the cell count, revision B's
equivalence to the base, and the base's hand-off views. Revision B's views
stopped on its FAIL verdict, as they must.

Rerun with sign-off 1.6d
------------------------

``make signoff`` ran again in a fresh checkout of commit 5bb2a10 with version
1.6d of the sign-off command, at the default six threads, and took 139
minutes. The two mutant draws and the two ``rtl`` checks took 48 to 60 minutes
each, about twice as long as before, which accounts for the longer run. The
layouts came out bit for bit as before (final DEF SHA-256 0153ce6c9d47 and
4ade29fc917d) and every figure equals the record in ``runs/signoff.csv``,
which the ``record`` check compared on both levels::

  SIGNOFF PASS loimaa: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS loimaa_revb: 31 passed; not applicable: rebuilt, levels, faults
  own checks: 11 run, failed: none

The hand-off views of both levels were built in the same run and
``check_views`` passed on both. The same five mutants survive on both levels
(``tb/README.rst``).

The release runs (``signoff run signoff/NAME.toml --release``, 7 threads
each, side by side) on the layouts of this rerun gave ``SIGNOFF PASS loimaa:
30 passed`` and ``SIGNOFF PASS loimaa_revb: 31 passed`` in about 60 minutes.

The reports of the full and the release runs carry these notes of what their
checks left out, the same on both levels. Only the release runs have the note
on the kit's extra rules:

==============  ==============================================================
Check           What the report's note leaves out
==============  ==============================================================
``drc``         The kit's extra rules (not run for a release of over 10,000
                cells), metal density, and the inside of the three SRAMs
``lvs``         The inside of the three SRAMs (black boxes)
``routing``     Some LEF58_ENCLOSURE rules of the technology LEF, which the
                router's checker skips
``parasitics``  Corner spread: the extraction rules are nominal, and max and
                min RC are their capacitance times 1.12 and 0.88
``ir``          The chip's own drop: ideal supplies at the 58 VDD and 59 VSS
                pin shapes on TopMetal1
``power``       Glitch power (activity from a run without cell delays)
``crossings``   Gray coding, pulse widths and data stability, left to the
                bench; the shift mode was not searched
``rtl``         Scan mode (compared with ``scan_en`` and ``test_mode`` low),
                and a proof of 569 of the 19,502 compare points (accumulator
                bits of the MAC array), which rest on 20,000 random cycles
``constrained`` ``rst_n`` and ``reg_rst_n`` are timed by ``set_max_delay``
                alone, with no port budget
==============  ==============================================================

Only the ``rtl`` gap is covered by a run of the project's: its equivalence
check proves the placed netlist against the RTL with ``scan_en`` low (in CI),
and revision B's final netlist against the base's with the scan ports
compared.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the development builds, whose
final DEFs equal the clone's: ``loimaa`` SIGNOFF PASS, 30 checks; and, after
the moved share was recorded, ``loimaa_revb`` SIGNOFF PASS, 31 checks. With
those verdicts ``make views check-views`` built and checked every view of both
levels (``check_views: 0 failed`` twice). A first try of the views in the
development build failed on a netlist and a GDS copied there before the base
was rebuilt: the copies are made by date, and the rebuilt sources carried
older dates. Removing ``build/handoff`` cured it; a clean checkout cannot meet
it.
