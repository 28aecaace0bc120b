set constraint_mode capture
source [file join [file dirname [info script]] .. .. .. constraints ragwort_dbp.sdc]

# A two-cycle path inside clk, which a launch-on-capture pattern must not strobe
set_multicycle_path -setup 2 -from [get_cells u_mesh_tx.*] -to [get_cells u_mesh_tx.*]
