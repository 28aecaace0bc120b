source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# REPAIR
# The stitch left new cells at their flops and pins, so they are legalised
# before the wires are estimated again.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage detail_place
