# Ragwort-DBP sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 50000                            # ceiling, about twice the 22,157 cells of the frozen RTL

[limits]
ir_drop_pct = 2.4                        # 3% at 1.25 times the workload power; static drop scales with current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 3.0

# CLOCKS
[[timing.clock]]
name = "*"                               # every clock port runs the scan shift clock
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "bist", "tap"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "bist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# L2 EVENT AND CHECK PORTS
[[timing.port]]
name = "ev_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chk_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# L2 DATA
[[timing.port]]
name = "dl_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MESH CHANNEL
[[timing.port]]
name = "mesh_*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# REGISTER PORT
[[timing.port]]
name = "reg_req"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_we"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_addr*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_wdata*"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_ack"
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 2.25]
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 2.25]
load_ff = 10

# TAP
[[timing.port]]
name = "tms"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 10.0]
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_event_rate"              # events answered per cycle in the sustained workload
min = 1.0

[[goal]]
figure = "bench_demote_rate"             # lines sent on the mesh per cycle in the sustained workload
min = 0.5

# OUTLINE
# Frozen at RTL freeze from 52% starting utilization: core 111.726 x 179.280 um,
# die 124.686 x 192.240 um (23,969.6 um2).
[[goal]]
figure = "die_area_um2"
max = 23970
