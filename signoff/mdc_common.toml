# Laterite-MDC sign-off settings that every revision and grade shares

# Power at full load, over the workload run's sustained phase
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# SRAM macros, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after a first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a reset synchronizer in every domain that reads it (rst_n also reaches the register port on cfg_clk)"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg.request", "u_reg.ack_clk"]
reason = "four-phase register handshake: the request enters clk and the acknowledge enters cfg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg.access_write", "u_reg.access_addr", "u_reg.access_wdata", "u_reg.read_hold"]
reason = "access fields and read data stay still while the synchronized request or acknowledge that qualifies them is up"

# Ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "byte offset within the 64-byte line; every request is a whole line, so the interface ignores these bits"

[[allow]]
what = "constant_output"
names = ["sch_cmd_addr[0]", "sch_cmd_addr[1]", "sch_cmd_addr[2]", "sch_cmd_addr[3]", "sch_cmd_addr[4]", "sch_cmd_addr[5]"]
reason = "every scheduler command carries a line address, so the byte offset within the 64-byte line is always zero"

[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]"]
reason = "bits 16 to 27 of read data come only from the block ID, whose bits here are zero, so every read returns them as zero"
