# The correlator's power while it runs: the corr_static run of the bench
# (CTRL = 0x1F) on a level's layout, judged with --only power. -D results=
# names the layout and -D synth= its synthesized netlist; -D level=loimaa_revb
# takes revision B's limits.
include = ["signoff/$level.limits.toml", "signoff/loimaa_shared.toml"]
name = "$level-corr"
design = "design.json"

[vars]
level = "loimaa"
results = "build/loimaa"
synth = "build/loimaa/1_synth.v"

[files]
synth = "$synth"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[power]
workload = "test=corr_static"
