include = ["signoff/ragwort_dbp.limits.toml", "signoff/bumps.toml", "signoff/ragwort_dbp.common.toml", "signoff/ragwort_dbp.results_release14.toml"]

design = "design.json"

[files]
synth = "build/synth/ragwort_dbp.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# POWER
# All eight BIST engines running, with no traffic, between the figures that the testbench prints
# in the first run of the BIST test.
[power]
mode = "bist"
workload = "test=bist"
from_ns = "window_from_ns"
to_ns = "window_to_ns"
