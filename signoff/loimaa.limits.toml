# Loimaa-ICS echo canceller, limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Received stream, front end adjacent

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 2.55]
driver = "sg13g2_buf_4"
load_ff = 10

# Reference stream

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Cancelled stream, to the transmit chain across a channel

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Register port, on reg_clk

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port and mode: drive and load only

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput and latency of the workload run

[[goal]]
figure = "bench_output_interval_cycles"
max = 4

[[goal]]
figure = "bench_latency_cycles"
max = 4

# Outline frozen at RTL freeze: bounding box 2,360 x 1,180 um of the L at 52%

[[goal]]
figure = "die_area_um2"
max = 2785000
