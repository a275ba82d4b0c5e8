# Loimaa-ICS sign-off configuration
include = ["signoff/loimaa.limits.toml", "signoff/loimaa_shared.toml"]
design = "design.json"

# The build to judge, and release 1.1's base, whose footprint and pins it
# keeps; -D results=FOLDER judges another
[vars]
results = "build/loimaa"
release = "build/release_1.1/src/build/loimaa"

# Release 1.2 is synthesized from its RTL and laid out on the 1.1 floorplan
[files]
synth = "$results/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# The chip sees release 1.1's footprint and pins
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Release 1.2's power target: at most 85% of release 1.1's 68.68 mW on the
# workload (specification, Power)
[[goal]]
figure = "power_mw"
max = 58.37

# At least release 1.0's timing margins (specification, Power)
[[goal]]
figure = "setup_slack_ns"
min = 0.227

[[goal]]
figure = "hold_slack_ns"
min = 0.108

# Power from the sustained workload
[power]
workload = "test=workload"
