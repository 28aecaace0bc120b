# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/dbp_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/dbp_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/dbp_fault_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ragwort_dbp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/modes/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/modes/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/modes/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/modes/tap.sdc"]

# CLOCK AND RESET PORTS
[[timing.port]]
name = ["clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n"]
driver = "BUFx4_ASAP7_75t_R"

# SCAN PORTS
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "bist", "tap"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist", "tap"]
output_ns = [0.0, 0.4]
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# FUNCTIONAL PORTS IN SHIFT
[[timing.port]]
name = ["ev_*", "chk_*"]
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dl_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["mesh_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.25]
load_ff = 10

[[timing.port]]
name = ["tms", "tdi"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["tdo"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["ev_addr", "reg_addr", "reg_wdata"]
reason = "line address bits 45..25 lie above the sampler's partial tag, reg_addr bits 1..0 are the byte offset of a word register, and reg_wdata bits 31..4 reach no register, since none holds more than four bits"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist", "tap"]
reason = "outside pins, each through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes the resets only between patterns"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP flops; it is released with TMS high, where every cleared flop loads its cleared value again"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of a mode"

# REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.transfer_req*", "u_regs.transfer_ack*"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.transfer_we*", "u_regs.u_port.transfer_addr*", "u_regs.u_port.transfer_wdata*", "u_regs.transfer_rdata*"]
reason = "command and read data, held while the synchronized request or acknowledge qualifies them"

# TAP BIST CONTROL AND STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req*", "u_mbist.ack_level*", "u_mbist.active*"]
reason = "BIST request level, its acknowledge echo and the active level"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask*"]
reason = "BIST mask, stable while the request is high and taken on the synchronized request edge"

# The BIST results' crossing is in an included file of each release.

