Runs
====

One row per run that decided something. Each has a record beside this file.
Figures are at the slow corner with 5% OCV and 0.22 ns of setup uncertainty;
hold is the worst over the corners. Area is the cells' area, macros aside.

=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
Run                    Stage      WNS (ns)    TNS (ns)  Hold (ns) Overflow   DRC       Area (mm2)   Record
=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
first synthesis        synthesis                                                       cells only   first_synthesis.rst
six-tap placement      placement  +0.416      0.0       -0.63                          1.344        placement.rst
six-tap routed         sign-off   -0.287      -2.175    +0.061    0          0         0.940        backend.rst
port buffers, rings    sign-off   -1.075      -6.17     +0.072    0          0         0.953        final_signoff.rst
clean make signoff     sign-off   -0.266                +0.080    0          0         0.957        final_signoff.rst
write-back registers   sign-off   -0.484                                                            closure.rst
centred spectrum row   sign-off   +0.117      0.0       +0.095    0          0         0.974        closure.rst
clean make signoff     sign-off   +0.117      0.0       +0.095    0          0         0.974        closure.rst
=====================  =========  ==========  ========  ========  =========  ========  ===========  ============================
