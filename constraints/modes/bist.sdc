set constraint_mode bist
source [file join [file dirname [info script]] .. ragwort_dbp.sdc]
