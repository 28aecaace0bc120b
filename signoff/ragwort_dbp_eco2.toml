include = ["signoff/ragwort_dbp.limits.toml", "signoff/bumps.toml", "signoff/ragwort_dbp.common.toml", "signoff/ragwort_dbp.results_release14.toml",
  "signoff/ragwort_dbp_eco2.frozen.toml"]

# Release 1.3: the coverage test points as an ECO on the routed release 1.1 layout
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/ragwort_dbp.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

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
# The ECO starts from the routed release 1.1 layout. The cells that it removes and the
# clock sinks that it adds, each named, are in the included file that the ECO stage's
# report writes.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ECO GOALS
# Ceilings on what the ECO may change in the release 1.1 layout. The cells added may reach
# 1.25 times the restated count of the plan (3,200 with the select, enable and observation
# trees and the hold cells), and the ECO removes none.
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# TEST POINTS
# In capture the input hold drives the scan enables of the register port's input registers,
# which are on reg_clk.
[[crossing]]
scheme = "static"
from = ["u_test_points.input_hold"]
modes = ["capture"]
reason = "the input hold loads only in shift and keeps its value through every capture pulse, so those scan enables do not change in capture"
