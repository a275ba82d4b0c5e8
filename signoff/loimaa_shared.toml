# Loimaa-ICS sign-off settings of both revisions: modes, port budgets,
# macros, scan, crossings and power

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

# Register fields

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "no register of the map has a writable field in bits 15:12"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first placement"

# Crossings between clk and reg_clk, all in the register port

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ack", "u_reg_port.request"]
reason = "the four-phase handshake's request and acknowledge flags, each through a two-flop synchronizer and a third stage"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_reg_port.acc_write", "u_reg_port.acc_addr", "u_reg_port.acc_wdata"]
reason = "the access is held stable on reg_clk while the request flag is high and taken on clk only when the synchronized flag rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is held on clk while the acknowledge flag is high and taken on reg_clk only when the synchronized flag has risen"

# Resets and the cross clears

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.synced"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released by its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.port_reset.meta", "u_reg_port.port_reset.synced"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released by its synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_port.core_reset_sync.meta"]
modes = ["func"]
reason = "the core reset reaches the front end as a clear synchronized to reg_clk, so that reg_ack and reg_rdata change only on reg_clk edges"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_port.port_reset_sync.meta"]
modes = ["func"]
reason = "the port reset reaches the core as a clear synchronized to clk, so that the core's request synchronizer is cleared on a clk edge"
