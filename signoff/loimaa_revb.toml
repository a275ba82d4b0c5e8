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
except = ["rx_*", "clkbuf_leaf_728_clock_free"]
reason = "the received pins move to the notch's new lower edge, each at its own x; the one clock buffer that stood in the strip's top row, which the base's strip blockages did not cover, moves below the strip with the strip's cells"

# Moved share: base instances moved or removed, over the base's 153,583
# instances, fill included
[[goal]]
figure = "moved_share"
value = "(cells_moved + cells_removed) / 153583.0"
max = 0.15
