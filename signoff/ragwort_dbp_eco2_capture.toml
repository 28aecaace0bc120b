include = ["signoff/ragwort_dbp.limits.toml", "signoff/bumps.toml", "signoff/ragwort_dbp.common.toml", "signoff/ragwort_dbp.results_release14.toml"]

# The ECO design file with the capture testbench as its bench. Sign-off takes the power
# workload from the design's own bench alone and refuses a run of an [[extra_bench]], so
# checks/capture_pattern.py writes this copy beside the pattern include.
design = "$capture_dir/design.json"

[vars]
capture_dir = "build/eco2/atpg/capture_ir"

[files]
synth = "build/eco2/synth/ragwort_dbp.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

# POWER
# One production pattern, loaded and captured with every clock free-running at its capture
# period, over the clk cycle of the launch edge that the testbench prints
[power]
mode = "capture"
workload = "run=capture"
from_ns = "capture_from_ns"
to_ns = "capture_to_ns"
