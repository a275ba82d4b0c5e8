# Tools that run each step; the Makefile includes this file

SYNTH_THREADS ?= 4
FLOW_THREADS ?= 6

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_dlygate* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*

# Place and route
ROUTER = laypnr -exit
ROUTER_VERSION = $(shell laypnr -version 2>&1 | head -1)

# DEF checks
VIEWER = openroad -no_init -exit

# Equivalence
EQUIVALENCE = tools/eqcheck.sh
EQUIVALENCE_NETLISTS = tools/eqcheck_netlists.sh
EQ_THREADS ?= 4
