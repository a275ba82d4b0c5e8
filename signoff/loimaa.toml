# Loimaa-ICS sign-off configuration
include = ["signoff/loimaa.limits.toml", "signoff/loimaa_shared.toml"]
design = "design.json"

# The build to judge, and release 1.0's, which the 1.1 patch starts from;
# -D results=FOLDER judges another
[vars]
results = "build/loimaa"
start = "build/release_1.0/src/build/loimaa"

# Release 1.1 is release 1.0's netlist with the patch, so that equiv compares
# like with like and rtl proves it against the 1.1 RTL
[files]
synth = "$results/1_synth_patched.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# What the patch must leave as release 1.0 has it
[frozen]
start = "$start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.out_sat_count*"]
reason = "the saturation count's sixteen flops are new sinks, each on a clock leaf of the base that has room for one more"

# No base cell moves, and the patch removes none
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The committed patch is the one that the 1.1 RTL's synthesis gives
[[rebuilt]]
committed = "eco/loimaa.eco"
built = "$results/loimaa.eco"

# Power from the sustained workload
[power]
workload = "test=workload"
