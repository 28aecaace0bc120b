source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage filled

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules

# STARTING POINT
# Each cell's master and place, so that only what the ECO changes moves and
# is routed again.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
global_route -start_incremental

# EDITS
# A change asked for as an ECO is a script of its own, named by ECO_SCRIPT.
# Without one this is a timing round on the extracted wires.
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source $::env(ECO_SCRIPT)
}
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_hold $HOLD_ECO_MARGIN

# LEGALISATION
# Cells that the ECO left alone are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed or moved keeps no old wire, which the router
# would otherwise take as it stands.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "eco: $changed wires taken up"

global_route -end_incremental
detailed_route -output_drc $REPORT_DIR/eco_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# PARASITICS
# The database and its DEF are written ahead of extraction, which drops
# the router's patches.
save_stage final
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/final.spef
read_spef $LAYOUT_DIR/final.spef
report_worst_slack -max
report_worst_slack -min
