include = ["signoff/ragwort_dbp.limits.toml", "signoff/bumps.toml", "signoff/ragwort_dbp.common.toml",
  "signoff/ragwort_dbp.results.toml"]

# Release 1.5: the BIST results held through rst_n, a metal change on the routed release 1.4 layout
design = "build/eco4/design.json"

[files]
synth = "build/eco4/synth/ragwort_dbp.v"
def = "build/eco4/layout/final.def"
gds = "build/eco4/layout/final.gds"

# POWER
# The sustained part of the workload, between the figures that the testbench prints.
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# LEARNING
# The start of prediction target 1 as a bench run, as in release 1.1
[[extra_bench]]
top = "learning_tb"
files = ["tb/models/dbp_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv", "tb/learning_tb.sv"]
plusargs = ["+target=1 +base=107c000 +mb=3 +signoff"]

# REGISTER NAMES
# The training queue keeps its release 1.0 flops and names from the release 1.1 ECO.
[[retimed]]
registers = ["u_predictor.queue"]
reason = "the release 1.1 ECO kept the queue's released flops and names, which the narrower entry of the patched RTL gives to other bits"

# FROZEN
# The change uses spare cells of release 1.4 and moves only metal and vias, so every cell,
# fill included, stays where and what it was.
[frozen]
start = "build/eco3/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The block is not timed flat in the die, so its own hold at FF keeps 5 ps in every mode.
[[goal]]
figure = "hold_slack_FF_min_ns"
value = "min(hold_slack_func_FF_ns, hold_slack_shift_FF_ns, hold_slack_capture_FF_ns, hold_slack_bist_FF_ns, hold_slack_tap_FF_ns)"
min = 0.005

# TEST POINTS
# In capture the input hold drives the scan enables of the register port's input registers,
# which are on reg_clk.
[[crossing]]
scheme = "static"
from = ["u_test_points.input_hold"]
modes = ["capture"]
reason = "the input hold loads only in shift and keeps its value through every capture pulse, so those scan enables do not change in capture"
