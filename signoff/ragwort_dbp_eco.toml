include = ["signoff/ragwort_dbp.limits.toml", "signoff/bumps.toml", "signoff/ragwort_dbp.common.toml", "signoff/ragwort_dbp.results_release14.toml",
  "signoff/ragwort_dbp_eco.frozen.toml"]

# Release 1.1: the region folds of tables 1 and 2 as an ECO on the routed release 1.0 layout
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ragwort_dbp.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# POWER
# The sustained part of the workload, between the figures that the testbench prints.
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# LEARNING
# The start of prediction target 1 as a bench run, which fails on a miss: one PC streams
# from 1 MB below a region boundary of table 1 and must be answered dead within 1.5 MB, and
# 90% dead from MB 2 to 3. Sign-off reads figures from the main bench alone, so the targets
# are not goals here. All four run in `make learning`.
[[extra_bench]]
top = "learning_tb"
files = ["tb/models/dbp_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeregfile_128x64.sv",
  "tb/models/fakeregfile_64x64.sv", "tb/learning_tb.sv"]
plusargs = ["+target=1 +base=107c000 +mb=3 +signoff"]

# REGISTER NAMES
# The ECO keeps the training queue's flops under their release 1.0 names, which index a
# 34-bit entry. In the patched RTL the entry has 20 bits, so the same names stand for other
# bits, and the queue is paired by function instead. The patched netlist is proved equal to
# the RTL by the equivalence step of CI, and the layout to that netlist by equiv.
[[retimed]]
registers = ["u_predictor.queue"]
reason = "the ECO keeps the queue's released flops and names, which the narrower entry of the patched RTL gives to other bits"

# FROZEN
# The ECO starts from the routed release 1.0 layout. The removed cells, each named, are
# in the included file that the ECO stage's report writes.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO GOALS
# Ceilings on what the ECO may change in the release 1.0 layout
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
