set constraint_mode capture
source [file join [file dirname [info script]] .. ragwort_dbp.sdc]
