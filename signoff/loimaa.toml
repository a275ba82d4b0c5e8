# Loimaa-ICS sign-off configuration
include = ["signoff/loimaa.limits.toml", "signoff/loimaa_shared.toml"]
design = "design.json"

# The build to judge; -D results=FOLDER judges another
[vars]
results = "build/loimaa"

[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"
