source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules

# STARTING POINT
# The fill comes out and goes back in at the end. Each cell's master and place,
# and each net's pins, tell afterwards what the ECO changed.
remove_fillers
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] nets at the start"

global_route -start_incremental

# SCAN CHAINS
set work $::env(ECO_WORK)
write_verilog $work/start.v
set eco_removed $work/removed.txt
exec python3 flow/eco_netlist.py --released $work/start.v --patched $::env(ECO_NETLIST) \
  --register-map $::env(ECO_REGISTER_MAP) --removed $eco_removed >@ stdout
source [file join [file dirname [info script]] eco_scan.tcl]

# NETLIST
write_verilog $work/stitched.v
exec python3 flow/eco_netlist.py --released $work/stitched.v --patched $::env(ECO_NETLIST) \
  --register-map $::env(ECO_REGISTER_MAP) --removed $work/removed_target.txt --output $work/target.v >@ stdout
if {[exec cat $eco_removed] ne [exec cat $work/removed_target.txt]} {
  error "the target netlist removes other registers than the chains gave up"
}
# The scan trees and port cells are kept from repair. The removed flops hang on
# some of their nets, so the hold is lifted while the netlist changes, and put back
# on what remains.
set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
foreach name $kept_cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 0
}
source $::env(ECO_NETLIST_HOOK)
apply_netlist $work/target.v
foreach name $kept_cells {
  if {[set inst [$block findInst $name]] ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $kept_nets {
  if {[set net [$block findNet $name]] ne "NULL"} {
    $net setDoNotTouch 1
  }
}

proc changes {} {
  set added {}
  set removed {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $::start_cells $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  dict for {name place} $::start_cells {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend removed "$name [lindex $place 0]"
    }
  }
  return [list $added $removed $resized]
}
lassign [changes] added removed_cells resized
puts "eco: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized by the netlist"

# PLACEMENT
# Every start cell is locked, so legalization moves only the new ones.
proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_start_cells LOCKED
detailed_placement
check_placement -verbose

# TIMING
# Repair may size and buffer only what the ECO brought, so every start cell is
# held while it runs. The new logic hangs extra loads on some released flops, and
# buffers take them off.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_hold $HOLD_ECO_MARGIN
detailed_placement
check_placement -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
lock_start_cells PLACED
report_worst_slack -max
report_worst_slack -min

# ROUTING
# A net whose pins changed keeps no old wire.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict get $start_cells $inst_name] ne [list [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation]]} {
        set moved 1
      }
    }
    if {!$moved} {
      continue
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $REPORT_DIR/eco_congestion.rpt
detailed_route -output_drc $REPORT_DIR/eco_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

lassign [changes] added removed_cells resized
puts "eco: [llength $added] cells added, [llength $removed_cells] removed, [llength $resized] resized in all"

# FILL
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# RECORD
set file [open $REPORT_DIR/eco_cells.txt w]
puts $file "added [llength $added]"
foreach inst $added {
  puts $file "  [$inst getName] [[$inst getMaster] getName]"
}
puts $file "removed [llength $removed_cells]"
foreach line $removed_cells {
  puts $file "  $line"
}
puts $file "resized [llength $resized]"
foreach name $resized {
  puts $file "  $name"
}
puts $file "nets routed again $rerouted"
close $file

save_stage final
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/final.spef
read_spef $LAYOUT_DIR/final.spef
report_worst_slack -max
report_worst_slack -min
