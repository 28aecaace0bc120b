set constraint_mode shift
source [file join [file dirname [info script]] .. ragwort_dbp.sdc]
