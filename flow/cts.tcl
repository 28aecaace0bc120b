source [file join [file dirname [info script]] common.tcl]

open_stage detail_place

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# The kit's clock wire estimate is about 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

# MACRO CLOCK PINS
# Left on the clock, the SRAMs get a tree of their own that the builder
# balances against the registers only coarsely. They come off here and
# join the register tree once it stands.
set macro_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [clock_of $iterm 0]
      $iterm disconnect
    }
  }
}

# TREE
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW

# A macro must never hang on a gated branch.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The nets one and two levels above a leaf buffer. Higher nets span the
# die, and a load there would move every register.
proc nets_above {buffer} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL" && [llength $nets] < 2} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      break
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
      if {![behind_gate $load]} {
        lassign [[$inst findITerm Y] getAvgXY] found x y
        lappend leaves [list $inst $x $y [clock_of $load 0] $load]
      }
      break
    }
  }
}

# Each macro gets a clock buffer of its own beside its clock pins. Its
# input goes to the net above the nearest ungated register leaf, or higher,
# whichever brings the macro edge nearest MACRO_CLOCK_LEAD ahead of those
# registers. The early edge gives the SRAM inputs the hold that they need
# at the fast corner out of their setup room, in place of hold buffers.
set pins_of [dict create]
foreach {iterm domain} $macro_clocks {
  dict lappend pins_of [[$iterm getInst] getName] $iterm
  dict set domain_of [[$iterm getInst] getName] $domain
}
estimate_parasitics -placement
set macro_targets {}
dict for {name pins} $pins_of {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y leaf_domain leaf_load
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_domain eq [dict get $domain_of $name] && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf near $name"
  }
  lassign $best leaf_inst leaf_x leaf_y leaf_domain leaf_load
  set target [expr {[arrival $leaf_load] - $MACRO_CLOCK_LEAD}]

  set short [lindex [split $name .] 0]
  set buffer [odb::dbInst_create $block [$leaf_inst getMaster] "clkbuf_macro_$short"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_macro_$short"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set input [$buffer findITerm A]
  set chosen ""
  set chosen_error inf
  foreach feed [nets_above $leaf_inst] {
    $input connect $feed
    estimate_parasitics -placement
    set error [expr {abs([arrival [lindex $pins 0]] - $target)}]
    if {$error < $chosen_error} {
      set chosen $feed
      set chosen_error $error
    }
    $input disconnect
  }
  $input connect $chosen
  estimate_parasitics -placement
  lappend macro_targets $short [lindex $pins 0] $target $chosen
}
global_connect
estimate_parasitics -placement
foreach {short pin target chosen} $macro_targets {
  puts [format "cts: %s on %s, clock at %.1f ps for a target of %.1f ps" $short [$chosen getName] [arrival $pin] $target]
}

# CLOCK ALIGNMENT
# Shift runs clk, reg_clk and tck in phase from one tester clock, and then
# times every crossing. The two small trees are far shallower than clk's,
# so buffers at their roots bring their registers to clk's mean arrival in
# place of hold buffers on each crossing.
proc mean_arrival {port} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {[lindex [clock_of $pin 0] 0] eq $port} {
      set sum [expr {$sum + [arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set reference [mean_arrival clk]
foreach port {reg_clk tck} {
  set root [port_net $port]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [port_site $port] x y
  set added 0
  while {$added < $CLOCK_ALIGN_MAX && $reference - [mean_arrival $port] > $CLOCK_ALIGN_TOLERANCE} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CLOCK_ALIGN_BUFFER] "clkbuf_align_${port}_$added"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_align_${port}_$added"]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    set loads [list [$buffer findITerm A]]
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %s delayed by %d buffers, registers at %.1f ps against %.1f ps on clk" \
    $port $added [mean_arrival $port] $reference]
}
global_connect

# TIMING
# Port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $SETUP_REPAIR_MARGIN
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts
