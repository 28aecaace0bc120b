source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage route

# FILL
# Plain fillers only: a decap cell dropped in after routing can break the
# spacing to wires already there.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

save_stage filled
