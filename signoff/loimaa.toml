# Loimaa-ICS sign-off configuration
include = "signoff/loimaa.limits.toml"
design = "design.json"

[files]
synth = "build/loimaa/1_synth.v"
def = "build/loimaa/6_final.def"
gds = "build/loimaa/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/loimaa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/loimaa_shift.sdc"]

# Port budgets the specification leaves to the block: scan ports in both
# modes, and the streams and the register port in the shift mode

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 2.55]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Kit memories

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first placement"

# Power from the sustained workload

[power]
workload = "test=workload"
