# Loimaa-ICS revision B sign-off configuration
include = ["signoff/loimaa_revb.limits.toml", "signoff/loimaa_shared.toml"]
design = "design.json"

# The build to judge and the base it was made from
[vars]
results = "build/loimaa_revb"
base = "build/loimaa"

# The logic is the base's, so the synthesized netlist is the base's too
[files]
synth = "$base/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# What the ECO must leave as the base has it
[frozen]
start = "$base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pin_order", "pins"]
except = ["rx_*"]
reason = "the received pins move to the notch's new lower edge, each at its own x and in the base's order"

# Moved share: base cells moved or removed, over the base 1.2's 71,373 cells.
# The command counts no fill cells, so neither does this share; the ECO's
# report gives it both ways (6.61% of every instance, 3.95% without fill).
[[goal]]
figure = "moved_share"
value = "(cells_moved + cells_removed) / 71373.0"
max = 0.15

# Release 1.2's power target: at most 85% of release 1.1's 69.26 mW on the
# workload (specification, Power)
[[goal]]
figure = "power_mw"
max = 58.86

# At least release 1.0's timing margins (specification, Power)
[[goal]]
figure = "setup_slack_ns"
min = 0.278

[[goal]]
figure = "hold_slack_ns"
min = 0.104

# Power from the sustained workload
[power]
workload = "test=workload"
