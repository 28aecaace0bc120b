set constraint_mode capture
source [file join [file dirname [info script]] .. .. .. constraints ragwort_dbp.sdc]

# The tck to clk bound of the BIST mask written to the endpoint pin, which also bounds the
# flop's own clk paths in place of the period
set_max_delay -ignore_clock_latency 1000 -to [get_pins {u_mbist.run_mask[0]$_DFFE_PP_/D}]
