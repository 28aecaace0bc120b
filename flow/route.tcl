source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage cts

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# GLOBAL ROUTE
global_route -congestion_report_file $REPORT_DIR/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_hold $HOLD_ROUTE_MARGIN
detailed_placement
check_placement -verbose
global_route -congestion_report_file $REPORT_DIR/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -output_drc $REPORT_DIR/route_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

save_stage route
