source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# PORT BUFFERS
# Timing-driven placement can take a port buffer out again and leave the
# port on logic (trst_n once), so the buffers are kept from its repair. The
# scan stitch later replaces those of the test ports.
buffer_ports -buffer_cell $PORT_BUFFER_CELL
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $PORT_BUFFER_CELL} {
      [$iterm getInst] setDoNotTouch 1
      lappend port_buffers [$iterm getInst]
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED

foreach inst $port_buffers {
  $inst setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage place
