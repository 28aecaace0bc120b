source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage route

# FILL
# Plain fillers only: a decap cell dropped in after routing can break the
# spacing to wires already there.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# PARASITICS
# The database and its DEF are written ahead of extraction, which drops
# the router's patches.
write_db $LAYOUT_DIR/final.odb
write_def $LAYOUT_DIR/final.def
write_verilog $LAYOUT_DIR/final.v
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/final.spef
read_spef $LAYOUT_DIR/final.spef
report_worst_slack -max
report_worst_slack -min
