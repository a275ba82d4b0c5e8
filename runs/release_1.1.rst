Release 1.1: the saturation count as a patch on the routed 1.0 layout
=====================================================================

Release 1.1 adds ``OUT_SAT_COUNT`` (0x0A) and raises the ``ID`` version to 2
(specification, Revision history). The change went in as a functional ECO on
the routed databases of release 1.0, not as a new layout, on both levels. This
record gives how the patch was made, what it changed and what it cost.

Start
-----

``make start`` takes the sources of commit 5bb2a10 (release 1.0) from the
repository's history with ``git archive`` into ``build/release_1.0/src`` and
runs that tree's own make to the final views, at six threads. The final DEF
must have the released SHA-256, 0153ce6c9d47, or the target fails. Every
build of this record rebuilt it bit for bit, in about four minutes.

Deriving the patch
------------------

No tool here computes a functional patch. ``scripts/eco_patch`` reads the
released synthesized and routed netlists and the synthesis of the 1.1 RTL,
pairs registers by name and simulates all three with the same random words on
the registers' outputs, the ports and the SRAMs' outputs. Registers whose
input functions differ are the changed ones (``acc_rdata[15:0]``, D only);
registers only in the 1.1 netlist are new (``out_sat_count[15:0]``). A
primary output or an SRAM input that differed would have stopped the script.

The first version copied each changed register's input logic from the 1.1
netlist, cut wherever a net equals one of both released netlists. The 1.1
synthesis had rebuilt the whole read multiplexer, so little matched:

===================================  =============  ==============  ================================
Patch                                Cells added    Cells removed   Setup, flow's extraction (ns)
===================================  =============  ==============  ================================
cone copy                            447            314             -0.970 (``acc_rdata`` D pins)
multiplexer on the old D input       195            0               +0.338
===================================  =============  ==============  ================================

The second version keeps the released read path. For each changed D input,
the difference between the old and the new function is covered by decodes,
nets of the 1.1 netlist that are one minterm of their own inputs (the read of
0x0A for every bit, and the read of 0x00 as well for the version bits 0 and
1). A ``sg13g2_mux2_1`` in front of the pin selects, where the decode is true,
the 1.1 logic with the decode's inputs held at their values, which constants
reduce to a few gates, and the old D net otherwise. Every cut is proved over
its inputs before it is used, and the patched netlist is simulated against
the 1.1 netlist before the file is written. The counter's own logic is copied
from the 1.1 netlist with the same cuts.

``eco/loimaa.eco`` holds 179 gates and 16 registers to add, 16 pins to rewire
and nothing to remove. ``scripts/eco_apply_netlist`` applies it to the 1.0
synthesized netlist, which gives sign-off's ``files.synth``. Each sign-off run
derives the file again (``[[rebuilt]]``). The equivalence checker proved the
patched synthesized netlist equal to the 1.1 synthesis (mode strict, register
by register), and ``make equivalence-patch`` proves the patched layout's
final netlist equal to it with ``scan_en`` held low.

The patch on the layout
-----------------------

``flow/patch.tcl`` reads the released ``6_final.odb`` and its extraction:

* New cells go to the mean place of the cells they share nets with, then to
  the nearest run of free sites wide enough for them, fill counting as free.
  Only the fill under a new cell comes out; the gaps left are filled again.
  Cells on the base's paths within 0.45 ns of the clock keep 6 um of free
  sites round them.
* The new flops are scan flops from the start. Their clock pins take the
  nearest clock leaf with room under the fan-out limit of eight whose flops
  have hold and setup margin to spare. Reset pins take the nearest net of the
  reset tree with room, and the scan enables hang on three buffers of their
  own on the scan enable tree, whose nets are all full. The tree's cells and
  places are unchanged.
* The new flops are shared out over the core clock's chains, shortest first,
  each share in front of the chain's flop nearest to them whose scan input is
  fed off the critical paths. Inserted in one chain before a flop of the MAC
  array, they loaded a critical launch net and cost 0.8 ns.
* Nets that the patch would load past eight get buffers. New drivers whose
  outputs slew past 0.3 ns or whose paths miss 0.45 ns take the next drive.
* The touched nets are routed, on Metal2 to Metal4 for signal nets, with the
  base's nets round the patch routed first. A new wire beside the clock trunk
  on Metal5 had put 1.8 fF on it and moved the base's worst path by 2 ps.
* Base endpoints that the new wiring left below 0.112 ns of hold get a buffer
  each, as the 1.0 flow's hold repair did.

Patch report
------------

``flow/patch.tcl`` writes ``eco_report.txt`` into the base's build. The copy
in ``runs/loimaa_eco_report.txt`` is the one that the release run (below)
wrote, with every added cell, the fill taken out, each rerouted net and the
chain lengths. Its summary::

  Summary
    Cells added: 206 (0 delay cells on new paths and 3 buffers on base paths for hold), removed: 0, moved: 0
    Fill: 364 fill cells of the base taken out round the new cells, 220 new fill cells
    Nets rerouted: 363, of which 91 not touched by the patch

  Worst slack before and after, ns (the flow's extraction)
    mode, corner    setup 1.0  setup 1.1   hold 1.0   hold 1.1
    func, slow          0.335      0.340      0.318      0.319
    func, fast          2.587      2.587      0.107      0.108
    shift, slow         0.335      0.339      0.318      0.319
    shift, fast         2.587      2.587      0.107      0.108

  Scan chains: flops before and after
    scan_in[0]        846    846
    scan_in[1]        847    847
    scan_in[2]        847    847
    scan_in[3]        847    847
    scan_in[4]        847    847
    scan_in[5]        847    863
    scan_in[6]        847    847
    scan_in[7]         78     78

The three base endpoints that took a hold buffer are all in the correlator.
Their capture clock behind the correlator's clock gate arrived 8 to 10 ps
later, because the gated tree's nets gained coupling from the new wires near
them, and the new wiring had not been held off those nets.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
dc63c5c with six threads, in 132 minutes. It rebuilt release 1.0
to its released SHA-256, derived and applied the patch, and ran the sign-off
command on both levels, then the project's own checks.

================  ===============  ===============
Level             Verdict          Checks passed
================  ===============  ===============
``loimaa``        SIGNOFF PASS     30 of 34
``loimaa_revb``   SIGNOFF PASS     29 of 34
================  ===============  ===============

The checks that did not pass had nothing to judge (N/A): ``lock`` (no
locked tree beside the clone), ``levels`` and ``faults`` (none configured),
``record`` (written by this run) and, on revision B, ``rebuilt`` (no
committed view). The project's own checks all passed: release 1.0 rebuilt to
its SHA-256, the patched layout proved equal to the 1.1 synthesis, the
floorplan checks of both levels, the clock reports, scan shift on both levels
(8 chains, longest 863 flops, 1,990 cycles at 20 ns), the broken-chain run
failing as it should, the four-state check, the cell count (58,324 against
50,600, +15%), revision B proved equal to the base, and the hand-off views of
both levels.

The release runs, ``signoff run signoff/NAME.toml --release`` on the same
layouts, gave SIGNOFF PASS for ``loimaa`` (31 checks; ``lock``, ``levels``
and ``faults`` N/A) and for ``loimaa_revb`` (30 checks; ``rebuilt`` N/A as
well). Their notes are those of release 1.0 (``runs/revb.rst``), with 569 of
19,556 ``rtl`` compare points resting on random cycles.

``signoff/pending`` is empty.

A first release run, from commit 840041f, failed the base's ``parasitics``
check: 55 nets, all on pins of the new flops, had "no or partial
parasitics". The patch had created the flops under their names from the ECO
file, ``u_reg_file.out_sat_count[9]$_DFFE_PP0P_``, where the database holds
the base's registers with their bit indices escaped, and the DEF carried the
unescaped form. Created with escaped names (commit dc63c5c), the same layout
passed the check alone (``--only parasitics``), and the run above was started
again from a fresh clone. The other checks of the first run that had
finished by then passed; it was stopped there.

Base figures against release 1.0
--------------------------------

==========================  ==============  ==============
Figure                      Release 1.0     Release 1.1
==========================  ==============  ==============
Setup slack, slow (ns)      0.2271          0.2265
Hold slack, fast (ns)       0.1083          0.1088
IR drop (%)                 1.0013          1.0014
Power, workload (mW)        68.4900         68.6762
Clock skew (ns)             0.4576          0.4591
==========================  ==============  ==============


The base's worst setup path is the one that release 1.0 ended on, from
``u_canceller.u_mac_array.op_w_sum[0][0]`` to ``prod_1[0][27]`` through a MAC
multiplier, with its capture clock 0.32 ns ahead of its launch. Three attempts
went at keeping its margin, each judged by sign-off's slack check on the
patched layout (the last is the released layout):

=============================================================  ==========
Attempt                                                        Setup (ns)
=============================================================  ==========
release 1.0                                                    +0.2271
new clock sinks on the nearest leaves with room                +0.2252
free sites kept round the cells of paths within 0.45 ns, new   +0.2253
clock sinks only on leaves whose flops have margin
patch signal wiring on Metal2 to Metal4, new flops in the one  +0.2265
chain that passes nearest, fed off the critical paths
=============================================================  ==========

The path's own cells and nets are unchanged. Its launch branch (``clkbuf_2_1_0``, ``clkbuf_4_11_0``,
``clkbuf_7_80`` of ``clock_free``) gained 0.1 to 1.0 fF of coupling from the
patch's wires that pass beside it, which delays the launch by about 0.7 ps
more than the capture. The tree's cells may not change, so what is left is
keeping new wires away from those nets; that was not tried.
