Runs
====

One row per run that decided something. Each has a record beside this file.
Figures are at the slow corner with 5% OCV and 0.22 ns of setup uncertainty.

=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
Run                    Stage      WNS (ns)    TNS (ns)  Hold (ns) Overflow   DRC       Area (mm2)   Record
=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
first synthesis        synthesis                                                       cells only   first_synthesis.rst
six-tap placement      placement  +0.416      0.0       -0.63                          1.344        placement.rst
=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
