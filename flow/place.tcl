source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# PORT BUFFERS
buffer_ports -buffer_cell $PORT_BUFFER_CELL

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
