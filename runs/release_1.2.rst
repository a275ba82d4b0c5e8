Release 1.2: power recovery
===========================

Release 1.2 is to lower the workload's power by at least 15% on both levels
at unchanged function, footprint and pins. This record holds what has been
measured and decided so far. The 1.2 RTL and layouts are not built yet, and
release 1.1 stays the signed-off release.

Release 1.1 rebuilt
-------------------

``make release-1.1`` takes commit 44ac738 from the history into
``build/release_1.1/src`` and builds both levels at six threads (about six
minutes, release 1.0 included). Both final DEFs came out as released:

=================  ===================  ==================
Level              Final DEF SHA-256    Release run of 1.1
=================  ===================  ==================
``loimaa``         332abd876d3b         332abd876d3b
``loimaa_revb``    323a291b94af         323a291b94af
=================  ===================  ==================

``signoff run signoff/loimaa.toml`` in the rebuilt tree gave SIGNOFF PASS (31
passed; lock, levels and faults not applicable, since the tree has no locked
copy beside it) in 60 minutes. Every figure that release 1.1 recorded for
``loimaa`` in ``runs/signoff.csv`` came out equal: power 68.676 mW, setup
+0.226452 ns, hold +0.10878 ns, wire length 3,668,383 um, cell area 964,622
um2, 59,847 synthesized cells, 36,872 timed endpoints. The same run on the
rebuilt revision B was started at the end of this session and had not
finished when this record was written, so revision B's hash rests on the DEF
match alone.

The correlator running
----------------------

The workload stops the correlator, so its running power is judged apart, on
the bench's ``corr_static`` run (``CTRL`` = 0x1F), by ``signoff run
signoff/loimaa_corr.toml --only power`` with ``-D results=`` naming the
rebuilt 1.1 layout (and ``-D level=loimaa_revb`` for revision B). This is the
bar that release 1.2 must not exceed:

=================  ==========  =====================================
Level              1.1 (mW)    Note
=================  ==========  =====================================
``loimaa``         79.15       FFT engine 5.74 mW, banks 2.34 mW,
                               SRAMs 5.57 mW, clock 13.13 mW
``loimaa_revb``    79.74       FFT engine 5.74 mW, banks 2.35 mW,
                               SRAMs 5.57 mW, clock 13.08 mW
=================  ==========  =====================================

Where the power goes
--------------------

``make power-breakdown POWER_RUN=build/release_1.1/src/build/signoff/loimaa
RESULTS=build/release_1.1/src/build/loimaa`` on that run. The instance
table's sum equals sign-off's figure (68.676 mW). Sign-off's groups:

===============  ========  ======
Group            mW        Share
===============  ========  ======
Internal         45.242    65.9%
Switching        23.421    34.1%
Leakage          0.013     0.0%
Clock            11.055    16.1%
Sequential       32.721    47.6%
Combinational    21.628    31.5%
Macro            3.272     4.8%
===============  ========  ======

By unit, with the flattened logic assigned to the registers it feeds:

====================  ========  ======  =======
Unit                  mW        Share   Cells
====================  ========  ======  =======
MAC array             18.442    26.9%   18530
delay line            13.194    19.2%   11062
clock tree            11.053    16.1%   1024
tap weights           6.671     9.7%    6063
canceller datapath    6.056     8.8%    4139
aligner               5.094     7.4%    10707
sample control        4.660     6.8%    3867
delay tracker         1.642     2.4%    2505
register file         0.915     1.3%    1523
register port         0.536     0.8%    608
correlator banks      0.227     0.3%    2004
output ports          0.111     0.2%    177
FFT engine            0.042     0.1%    6292
correlator control    0.021     0.0%    457
core reset            0.012     0.0%    10
====================  ========  ======  =======

By kind:

==============  ========  ======  =======
Kind            mW        Share   Cells
==============  ========  ======  =======
Flops           32.721    47.6%   6022
Other logic     13.643    19.9%   42091
Clock buffers   11.053    16.1%   1024
Multipliers     7.984     11.6%   19823
SRAMs           3.272     4.8%    7
Clock gates     0.002     0.0%    1
==============  ========  ======  =======

A flop costs about 5 uW in its clock pin whether or not its data moves: the
delay line's side-stream entries, whose Q pins toggle in 4% of cycles, take
4.97 uW each, and the sample control's staged registers, which never change on
the workload, 5.84 uW. The correlator's 762 flops behind its gate take
0.04 uW each. Of the other 5,260, nearly all have a load enable. Among the
rest of the table, 8,966 setup repair buffers take 5.8 mW, the delay line's
SRAM 3.24 mW, and 544 hold buffers 0.06 mW. The specification's Power section
turns these into the plan, largest cause first.

Not done
--------

The plan's review found seven faults (design review, RR-12 to RR-18), none
of them closed yet. Not done: the RTL's clock gates, the layout's gate
copies, the power recovery after repair, the equivalence proof of the 1.2
synthesis against 1.1, both 1.2 layouts and their sign-off, the correlator's
running power on 1.2, the views and the 1.2 rows of the README's table.
