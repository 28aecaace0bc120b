set constraint_mode capture
source [file join [file dirname [info script]] .. .. .. constraints ragwort_dbp.sdc]

# A two-cycle path given with -from as well as -through, which the masks must refuse
set_multicycle_path -setup 2 -from [get_clocks clk] -through [get_pins {u_mesh_tx.credit_in$_DFF_P_/D}]
set_multicycle_path -hold 1 -from [get_clocks clk] -through [get_pins {u_mesh_tx.credit_in$_DFF_P_/D}]
