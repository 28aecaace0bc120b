# LIBRARIES
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}

# LAYOUT
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  error "layout $layout is missing"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# CONSTRAINTS
# The mode goes in as sign-off passes it, as a variable and in the environment.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::SIGNOFF_CORNER $::env(CHECK_CORNER)
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::env(SIGNOFF_CORNER) $::env(CHECK_CORNER)
foreach {name value} $::env(CHECK_VARS) {
  set ::$name $value
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

# An ideal clock reads no latency at all, so every clock is propagated whatever the
# constraints say.
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    error "parasitics $::env(CHECK_SPEF) are missing"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  set spef [file rootname $::env(CHECK_OUT)].spef
  extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routes"
} else {
  source $::env(CHECK_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement, as the layout has no routes"
}
puts "CHECK parasitics $parasitics"

# Reports go in picoseconds whatever unit the libraries set.
set picosecond [sta::time_sta_ui 1e-12]
