source [file join [file dirname [info script]] common.tcl]

# The bypass paths exist only in capture, so repair sees that mode too.
set TIMING_MODES {func shift capture}
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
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

# NETLIST
# The test points are added to the released netlist as cells, and the new flops
# go to the chains' tails until they are placed.
set work $::env(ECO_WORK)
write_verilog $work/start.v
set names [expr {$::env(ECO_NETLIST) ne "" ? [list --patched $::env(ECO_NETLIST)] : {}}]
exec python3 flow/eco_test_points.py --netlist $work/start.v {*}$names \
  --input-hold --bypass --observe --output $work/target.v \
  --input-registers $REPORT_DIR/input_registers.txt --summary $REPORT_DIR/test_points.txt >@ stdout

# The new cells are created in the database and the rewired pins of kept cells move,
# so every start cell keeps its place, master and other connections.
exec python3 flow/eco_edit.py --start $work/start.v --target $work/target.v --output $work/edit.tcl >@ stdout
# The scan trees and port cells are kept from repair, so the hold is lifted while the
# netlist changes.
set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach object [concat $kept_cells $kept_nets] {
  $object setDoNotTouch 0
}
source $work/edit.tcl
foreach object [concat $kept_cells $kept_nets] {
  $object setDoNotTouch 1
}

# The constraints are read once the test points exist, since the capture mode names them.
read_constraints
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# FIRST PLACES
# A new cell on a net of a macro pin starts beside that pin, so the bypass and the
# observation trees keep the read and write wires where they were. Every other new cell
# starts at the mean of the pins that it shares a small net with, first those of start
# cells, then those of new cells already given a place. Clock and scan pins do not count,
# nor do nets of more than 20 pins.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A chain link does not pull: the netlist step put the new flops at the chain tails, whose
# last flop drives a scan output buffer.
proc chain_pin {iterm} {
  if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
    return 1
  }
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    set out [[$inst findITerm Y] getNet]
    foreach bterm [$out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}
set unplaced [dict create]
foreach inst $edit_new_cells {
  dict set unplaced [$inst getName] $inst
}
dict for {name inst} $unplaced {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict unset unplaced $name
  }
}

# A new cell that drives a wide net, such as a select or the input registers' scan enable,
# starts at the mean of that net's placed loads.
dict for {name inst} $unplaced {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] <= 20} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" && ![dict exists $unplaced [$other_inst getName]]} {
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setPlacementStatus PLACED
    dict unset unplaced $name
  }
}
set placed_new [dict create]
for {set pass 0} {$pass < 8 && [dict size $unplaced]} {incr pass} {
  set now [dict create]
  dict for {name inst} $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 20} {
        continue
      }
      foreach other $pins {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name || [dict exists $unplaced $other_name] || [chain_pin $other]} {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set now $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  if {![dict size $now] && $pass > 0} {
    break
  }
  dict for {name place} $now {
    set inst [dict get $unplaced $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict unset unplaced $name
  }
}
# What is left drives only wide nets, such as a select, or other such cells: it goes to
# the mean of its placed loads.
for {set pass 0} {$pass < 4 && [dict size $unplaced]} {incr pass} {
  set now [dict create]
  dict for {name inst} $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ![dict exists $unplaced [$other_inst getName]] && ![chain_pin $other]} {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set now $name [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  dict for {name place} $now {
    set inst [dict get $unplaced $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict unset unplaced $name
  }
}
if {[dict size $unplaced]} {
  error "no place found for [dict size $unplaced] new cells, such as [lindex [dict keys $unplaced] 0]"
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

# CLOCKS
# A new flop takes the clock net of the nearest start flop whose clock passes no clock
# gate, so it keeps a short leaf and the control flops clear in every functional cycle.
# Each leaf takes at most six new flops: the tree's cells stay as built, and 32 flops of
# one macro on one leaf slowed its edges beyond the clock slew limit, while two a leaf sent
# flops to farther leaves, whose edges slowed too.
proc gated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set free_leaves [dict create]
set leaf_sinks {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $free_leaves [$net getName]]} {
    dict set free_leaves [$net getName] [expr {[clock_of [$inst findITerm CLK] 0] eq {clk rise} && ![gated $net]}]
  }
  if {[dict get $free_leaves [$net getName]]} {
    lappend leaf_sinks $inst
  }
}
proc cell_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}
set new_sinks [dict create]
foreach inst $edit_new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set nearest ""
  foreach other $leaf_sinks {
    set name [[[$other findITerm CLK] getNet] getName]
    if {[dict exists $new_sinks $name] && [dict get $new_sinks $name] >= 6} {
      continue
    }
    if {$nearest eq "" || [cell_distance $other $inst] < [cell_distance $nearest $inst]} {
      set nearest $other
    }
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [[$nearest findITerm CLK] getNet]
  dict incr new_sinks [$leaf getName]
  set nets [list [$clock_pin getNet] $leaf]
  set kept [lmap net $nets {$net isDoNotTouch}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
  foreach net $nets flag $kept {
    $net setDoNotTouch $flag
  }
}

# SCAN CHAINS
source [file join [file dirname [info script]] eco_coverage_scan.tcl]

# TIMING
# Repair may size and buffer only what the ECO brought, so every start cell is
# held while it runs. The select and enable nets get their buffer trees here. The
# bypass cells are held too: swapping the like pins of an AO22 would move the write
# data off the pin that the capture mode's two-cycle paths name.
proc hold_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([dict exists $::start_cells [$inst getName]] || [string match eco_tp_*_bypass_* [$inst getName]])
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
proc report_modes {stage} {
  foreach mode $::TIMING_MODES {
    set_mode $mode
    puts "eco: $mode mode, $stage"
    report_worst_slack -max
    report_worst_slack -min
  }
  set_mode [lindex $::TIMING_MODES 0]
}

set held [hold_start_cells]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_hold $HOLD_ECO_MARGIN
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
release $held
lock_start_cells PLACED
report_modes placed
save_stage eco_placed

# ROUTING
# A route that kept every other wire where it was left the pin rows of the sampler
# macros far over capacity, so every signal net is routed again, from a new global
# route with one more repair on its wires. The clock nets keep their wires unless their
# pins changed: routed again, the tree's insertion and skew grew by 25 ps.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[$net getSigType] eq "CLOCK" && [dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets routed again"

global_route -congestion_report_file $REPORT_DIR/eco_congestion.rpt
estimate_parasitics -global_routing
lock_start_cells LOCKED
set held [hold_start_cells]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_hold $HOLD_ECO_MARGIN
detailed_placement
check_placement -verbose
release $held
lock_start_cells PLACED
global_route -congestion_report_file $REPORT_DIR/eco_congestion.rpt
estimate_parasitics -global_routing
report_modes "global route"
detailed_route -output_drc $REPORT_DIR/eco_drc.rpt \
  -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# LAST REPAIR
# The routed wires read a little slower than the global route's, so one round on the
# extracted parasitics mends the few ends that miss, and only the nets that it changes
# are routed again.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $work/routed.spef
read_spef $work/routed.spef
report_modes routed
set routed_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}
set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
lock_start_cells LOCKED
set held [hold_start_cells]
repair_timing -setup -setup_margin 5
repair_hold 5
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
release $held
lock_start_cells PLACED
global_route -start_incremental
set mended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $placed_cells [$inst getName]]
        || [dict get $placed_cells [$inst getName]] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr mended
  }
}
puts "eco: the last repair routes $mended nets again"
global_route -end_incremental -congestion_report_file $REPORT_DIR/eco_mend_congestion.rpt
detailed_route -output_drc $REPORT_DIR/eco_mend_drc.rpt \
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
report_modes extracted
