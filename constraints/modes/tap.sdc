set constraint_mode tap
source [file join [file dirname [info script]] .. ragwort_dbp.sdc]
