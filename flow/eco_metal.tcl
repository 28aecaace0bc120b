source [file join [file dirname [info script]] common.tcl]

# The change is in metal and vias alone: the spare cells of release 1.4 take the fix, and no
# cell is placed, moved, resized or removed. Every mode is reported, since no repair may run.
set TIMING_MODES {func shift capture bist tap}
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules

# START
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: [dict size $start_cells] cells at the start"

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# Port cells and scan trees are kept from repair, so an edit releases them and keeps them
# again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set held {}
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend held $touched
    }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  foreach touched $held {
    $touched setDoNotTouch 1
  }
}

# EDITS
# Each line of the edit list connects one pin: a spare's input to a net of the fix, a spare's
# output to a new net, or a load to the new net in place of its old one. A spare's input must
# come off its cluster's tie net, and its output must be open.
global_route -start_incremental
set touched [dict create]
set spares_used [dict create]
set moved_pins 0
set file [open $::env(ECO_EDITS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] edit inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  switch $edit {
    spare {
      if {![string match spare_* $inst_name] || $old eq "NULL" || ![string match spare_*_low [$old getName]]
          && ![string match spare_*_high [$old getName]]} {
        error "eco: $inst_name/$pin is not a spare input on a tie net"
      }
      set net [find_net $net_name]
      dict set spares_used $inst_name 1
    }
    output {
      if {$old ne "NULL"} {
        error "eco: the spare output $inst_name/$pin is not open"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [new_net $net_name]
      }
    }
    load {
      if {$old eq "NULL"} {
        error "eco: $inst_name/$pin has no net"
      }
      set net [find_net $net_name]
      incr moved_pins
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
  }
  dict set touched $net_name 1
  reconnect $iterm $net
}
close $file
puts "eco: [dict size $spares_used] spares take the fix, $moved_pins load pins move, [dict size $touched] nets change"

# BASE LAYERS
# The edit must leave every cell where and what it was.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: the edit changed cells: [lrange $changed 0 9]"
}

# ROUTING
# Only the nets whose pins changed lose their wires. The router keeps the rest.
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $REPORT_DIR/eco_congestion.rpt
detailed_route -output_drc $REPORT_DIR/eco_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
global_connect

# RECORD
set file [open $REPORT_DIR/eco_cells.txt w]
puts $file "added 0"
puts $file "removed 0"
puts $file "resized 0"
puts $file "moved 0"
puts $file "spares used [dict size $spares_used]"
foreach name [lsort -dictionary [dict keys $spares_used]] {
  puts $file "  $name"
}
puts $file "load pins moved $moved_pins"
puts $file "nets routed again [dict size $touched]"
close $file

save_stage final
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/final.spef
read_spef $LAYOUT_DIR/final.spef
foreach mode $TIMING_MODES {
  set_mode $mode
  puts "eco: $mode mode, extracted"
  report_worst_slack -max
  report_worst_slack -min
}
