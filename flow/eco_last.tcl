source [file join [file dirname [info script]] common.tcl]

# The bypass paths of release 1.3 exist only in capture, so repair sees that mode too.
set TIMING_MODES {func shift capture}
set ::clock_tree_built 1
read_libraries

# A run can start again from a database that an earlier run saved after a step, with the
# start state that it wrote beside it.
set work $::env(ECO_WORK)
set steps {start spares points placed routed}
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne "" ? $::env(ECO_RESUME) : "start"}]
if {$resume ni $steps} {
  error "ECO_RESUME $resume is none of [join [lrange $steps 1 end] {, }]"
}
proc runs {step} {
  return [expr {[lsearch $::steps $::resume] < [lsearch $::steps $step]}]
}
proc save_step {step names} {
  write_db $::work/$step.odb
  set file [open $::work/$step.state.tcl w]
  foreach name $names {
    puts $file [list set ::$name [set ::$name]]
  }
  close $file
}
if {$resume eq "start"} {
  read_db $::env(ECO_START)
} else {
  read_db $work/$resume.odb
  foreach step [lrange $steps 1 [lsearch $steps $resume]] {
    source $work/$step.state.tcl
  }
  puts "eco: resumed after the step $resume"
}
read_constraints
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# The scan output buffers, the scan trees and the port cells are kept from repair, so an
# edit releases them and keeps them again after it.
proc reconnect {term net} {
  if {[$term getTypeName] eq "dbBTerm"} {
    $term disconnect
    $term connect $net
    return
  }
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  set nets {}
  foreach touched [list [$term getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend nets $touched
    }
  }
  $inst setDoNotTouch 0
  $term disconnect
  if {$net ne "NULL"} {
    $term connect $net
  }
  $inst setDoNotTouch $kept
  foreach touched $nets {
    $touched setDoNotTouch 1
  }
}

proc spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc lock_start_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus $status
    }
  }
}

# A chain link does not pull: the netlist step put the new flops at the chain tails, whose
# last flop drives a scan output buffer.
proc chain_pin {iterm} {
  if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
    return 1
  }
  set inst [$iterm getInst]
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

if {[runs spares]} {
  # STARTING POINT
  # The fill comes out and goes back in at the end. Each cell's master and place, and each
  # net's pins, tell afterwards what the ECO changed.
  remove_fillers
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
  write_verilog $work/start.v

  # The latest clock arrival at each leaf's sinks, on the start's own wires
  read_spef $::env(ECO_START_SPEF)
  set leaf_arrival [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
    }
    if {[llength $arrivals]} {
      dict set leaf_arrival [$net getName] [tcl::mathfunc::max {*}$arrivals]
    }
  }

  # SPARE CELLS
  # The spares are placed ahead of the observation points. Placed after them, the clusters
  # beside the sampler macros found no room within the script's reach of 15 um, whose check
  # then failed (17.1 um at u_sram_smp0), and the script counted 61 clusters on the larger
  # netlist where the plan derives 58 from release 1.3.
  source [file join [file dirname [info script]] eco_spares.tcl]
  set block [ord::get_db_block]
  save_step spares {start_cells start_nets leaf_arrival}
}

if {[runs points]} {
  # NETLIST
  # The observation trees and flops are added to the released netlist as cells, with the
  # new flops at the chains' tails until they are placed.
  set names [expr {$::env(ECO_SYNTHESIS) ne "" ? [list --synthesis $::env(ECO_SYNTHESIS)] : {}}]
  exec python3 flow/eco_observe.py --netlist $work/start.v {*}$names --output $work/target.v \
    --chains-in $::env(ECO_CHAINS) --chains-out $work/tail_chains.tsv \
    --summary $REPORT_DIR/observe_points.txt >@ stdout
  exec python3 flow/eco_edit.py --start $work/start.v --target $work/target.v --output $work/edit.tcl >@ stdout

  set kept_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
  set kept_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach object [concat $kept_cells $kept_nets] {
    $object setDoNotTouch 0
  }
  source $work/edit.tcl
  foreach object [concat $kept_cells $kept_nets] {
    $object setDoNotTouch 1
  }

  # FIRST PLACES
  # A new cell that taps a start net starts beside that net's driver, so the tap adds little
  # wire to a functional path: the read data of the sampler macros lie on the block's slowest
  # paths, and the bypass cells that drive them are held from sizing. Every other new cell
  # starts at the mean of the pins that it shares a small net with, once those have a place.
  # Clock and scan pins do not count, nor do nets of more than 20 pins.
  set unplaced [dict create]
  foreach inst $edit_new_cells {
    dict set unplaced [$inst getName] $inst
  }
  dict for {name inst} $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {CLK SE SI}
          || ![dict exists $start_nets [$net getName]]} {
        continue
      }
      set driver [driver_of $net]
      if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
        lappend points [pin_centre $driver]
      }
    }
    if {[llength $points]} {
      $inst setLocation {*}[mean_place $points]
      $inst setPlacementStatus PLACED
      dict unset unplaced $name
    }
  }

  for {set pass 0} {$pass < 12 && [dict size $unplaced]} {incr pass} {
    set now [dict create]
    dict for {name inst} $unplaced {
      set points {}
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
          set other_name [[$other getInst] getName]
          if {$other_name ne $name && ![dict exists $unplaced $other_name] && ![chain_pin $other]} {
            lappend points [pin_centre $other]
          }
        }
      }
      if {[llength $points]} {
        dict set now $name [mean_place $points]
      }
    }
    if {![dict size $now]} {
      break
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
  set first_places [dict create]
  foreach inst $edit_new_cells {
    dict set first_places [$inst getName] [centre $inst]
  }

  # PLACEMENT
  # Every start cell stays locked through the step, so legalization moves only the new ones.
  lock_start_cells LOCKED
  detailed_placement
  check_placement -verbose

  set moves {}
  set file [open $REPORT_DIR/observe_places.tsv w]
  puts $file "instance\tcell\tfirst x\tfirst y\tx\ty\tmoved um"
  foreach inst $edit_new_cells {
    lassign [dict get $first_places [$inst getName]] x y
    lassign [centre $inst] legal_x legal_y
    set moved [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
    lappend moves $moved
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] [microns $legal_x] [microns $legal_y] $moved]
  }
  close $file
  set moves [lsort -real $moves]
  puts [format "eco: legalization moved the %d new cells by %.2f um on average, %.2f um at the 99th percentile, %.2f um at most" \
    [llength $moves] [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] \
    [lindex $moves [expr {int(0.99 * ([llength $moves] - 1))}]] [lindex $moves end]]

  # The spares were placed for the start's logic, so the new cells' own distance to the
  # nearest cluster is reported here.
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      dict lappend members $cluster [centre $inst]
    }
  }
  set clusters [lmap places [dict values $members] {mean_place $places}]
  set farthest {0 ""}
  foreach inst $edit_new_cells {
    lassign [centre $inst] x y
    set nearest [tcl::mathfunc::min {*}[lmap cluster $clusters {expr {hypot($x - [lindex $cluster 0], $y - [lindex $cluster 1])}}]]
    if {$nearest > [lindex $farthest 0]} {
      set farthest [list $nearest [$inst getName]]
    }
  }
  puts [format "eco: farthest new cell from a spare cluster %s at %.2f um" [lindex $farthest 1] [microns [lindex $farthest 0]]]

  # CLOCKS
  # A new flop takes the leaf of the nearest start flop whose clock is clk, rising, through
  # no clock gate. Leaves that clock a macro are left out, since a macro's own net set the
  # latest arrival in release 1.3. A leaf takes at most six new flops and grows no larger
  # than the largest leaf of the start. Leaves within 15 ps of the latest arrival take a new
  # flop only where no other leaf lies within 20 um, since the load of six flops delays a
  # leaf by about that much: the leaves by the sampler macros, which took the release 1.3
  # flops, are the latest, and new flops there gave 90 ps of skew with the macro pins. A
  # flop 45 um from its leaf's other sinks slowed that leaf's edges to 69 ps at TT, and a
  # cap at the tree builder's cluster size of 24 sinks sent flops 65 um away (85 ps of skew).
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
  set leaf_sinks [dict create]
  set leaf_flops {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaf_sinks $name]} {
      set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT"
        && [dict exists $start_cells [[$iterm getInst] getName]] ? $iterm : [continue]}}]
      set macro [llength [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]}}]]
      set usable [expr {!$macro && [clock_of [$inst findITerm CLK] 0] eq {clk rise} && ![gated $net]}]
      dict set leaf_sinks $name [expr {$usable ? [llength $sinks] : -1}]
    }
    if {[dict get $leaf_sinks $name] >= 0} {
      lappend leaf_flops $inst
    }
  }
  set start_sinks $leaf_sinks

  set new_flops [lmap inst $edit_new_cells {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set LEAF_NEW_FLOPS 6
  set LEAF_ARRIVAL_ROOM 15.0                ;# ps
  set largest_leaf [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
  set usable_leaves [dict keys [dict filter $leaf_sinks value {[0-9]*}]]
  set latest_leaf [tcl::mathfunc::max {*}[lmap leaf $usable_leaves {dict get $leaf_arrival $leaf}]]
  set late_leaves [dict create]
  foreach leaf $usable_leaves {
    if {[dict get $leaf_arrival $leaf] > $latest_leaf - $LEAF_ARRIVAL_ROOM} {
      dict set late_leaves $leaf 1
    }
  }
  set LEAF_REACH [dbu 20.0]
  set leaf_new [dict create]
  proc nearest_leaf_flop {inst late} {
    set nearest ""
    foreach other $::leaf_flops {
      set leaf [[[$other findITerm CLK] getNet] getName]
      if {(!$late && [dict exists $::late_leaves $leaf]) || [dict get $::leaf_sinks $leaf] >= $::largest_leaf
          || ([dict exists $::leaf_new $leaf] && [llength [dict get $::leaf_new $leaf]] >= $::LEAF_NEW_FLOPS)} {
        continue
      }
      if {$nearest eq "" || [distance $other $inst] < [distance $nearest $inst]} {
        set nearest $other
      }
    }
    return $nearest
  }
  foreach inst $new_flops {
    set nearest [nearest_leaf_flop $inst 0]
    if {$nearest eq "" || [distance $nearest $inst] > $LEAF_REACH} {
      set late [nearest_leaf_flop $inst 1]
      if {$late ne "" && ($nearest eq "" || [distance $late $inst] < [distance $nearest $inst])} {
        set nearest $late
      }
    }
    if {$nearest eq ""} {
      error "no clock leaf has room for [$inst getName]"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    dict incr leaf_sinks [$leaf getName]
    dict lappend leaf_new [$leaf getName] [list [$inst getName] [microns [distance $nearest $inst]]]
    reconnect [$inst findITerm CLK] $leaf
  }
  set file [open $REPORT_DIR/observe_leaves.tsv w]
  puts $file "leaf\tsinks before\tsinks after\tnew flops\tfarthest from a start flop um"
  dict for {leaf flops} $leaf_new {
    set far [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
    puts $file [format "%s\t%d\t%d\t%s\t%.2f" $leaf [dict get $start_sinks $leaf] [dict get $leaf_sinks $leaf] \
      [join [lmap flop $flops {lindex $flop 0}] { }] $far]
  }
  close $file
  set counts [lmap flops [dict values $leaf_new] {llength $flops}]
  puts "eco: [llength $new_flops] new flops on [dict size $leaf_new] clock leaves, at most [tcl::mathfunc::max {*}$counts] on one"

  # SCAN CHAINS
  # Each link is the first pin on an element's output net that leads, through the buffers
  # that repair put there, to the next element's scan input. Elements are scan flops, flops
  # behind a scan mux and lockup latches.
  proc scan_input {inst} {
    set name [$inst getName]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [$inst findITerm SI]
    }
    if {[string match scan_lockup* $name]} {
      return [$inst findITerm D]
    }
    return [[[ord::get_db_block] findInst ${name}_scan_mux] findITerm B1]
  }

  proc scan_output {inst} {
    if {[string match scan_lockup* [$inst getName]]} {
      return [$inst findITerm Q]
    }
    return [$inst findITerm QN]
  }

  proc element_of {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* [[$inst getMaster] getName]] && $pin eq "SI")
        || ([string match scan_lockup* $name] && $pin eq "D")} {
      return $inst
    }
    if {[string match *_scan_mux $name] && $pin eq "B1"} {
      return [[ord::get_db_block] findInst [string range $name 0 end-9]]
    }
    return NULL
  }

  proc follow {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set element [element_of $iterm]
      if {$element ne "NULL"} {
        lappend found [list $iterm $element]
        continue
      }
      set inst [$iterm getInst]
      if {$depth < 4 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        foreach bterm [$out getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $iterm [$bterm getName]]
          }
        }
        foreach pair [follow $out [expr {$depth + 1}]] {
          lappend found [list $iterm [lindex $pair 1]]
        }
      }
    }
    return $found
  }

  proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set c 0} {$c < $::SCAN_CHAINS} {incr c} {
      set net [[$block findBTerm "scan_in\[$c\]"] getNet]
      set chain {}
      while {1} {
        set loads [follow $net]
        if {[llength $loads] != 1} {
          error "chain $c has [llength $loads] scan loads after [llength $chain] elements"
        }
        set next [lindex $loads 0 1]
        if {$next eq "scan_out\[$c\]"} {
          break
        }
        if {[string match scan_out* $next]} {
          error "chain $c ends at $next"
        }
        lappend chain $next
        set net [[scan_output $next] getNet]
      }
      lappend chains $chain
    }
    return $chains
  }

  proc flops_of {chain} {
    return [llength [lmap inst $chain {expr {[string match scan_lockup* [$inst getName]] ? [continue] : $inst}}]]
  }

  proc link_head {inst} {
    set loads [follow [[scan_output $inst] getNet]]
    if {[llength $loads] != 1} {
      error "[$inst getName] has [llength $loads] scan loads"
    }
    return [lindex $loads 0 0]
  }

  set new_names [lmap inst $new_flops {$inst getName}]
  set chains [trace_chains]
  set domain_of [dict create]
  foreach chain $chains {
    foreach inst $chain {
      if {![string match scan_lockup* [$inst getName]]} {
        set falling [string match SDFL* [[$inst getMaster] getName]]
        dict set domain_of [$inst getName] [clock_of [$inst findITerm CLK] $falling]
      }
    }
  }
  foreach inst $new_flops {
    if {[dict get $domain_of [$inst getName]] ne {clk rise}} {
      error "new flop [$inst getName] is not on the rising edge of clk"
    }
  }
  set first_stages [synchronizer_first_stages $domain_of]

  foreach inst $new_flops {
    set input [scan_input $inst]
    set net [$input getNet]
    set head [link_head $inst]
    reconnect $input NULL
    reconnect $head $net
  }
  set chains [lmap chain $chains {lmap inst $chain {expr {[$inst getName] in $new_names ? [continue] : $inst}}}]
  set lengths [lmap chain $chains {flops_of $chain}]
  puts "eco scan: chains without the new flops hold [join $lengths { }]"

  # A new flop may follow a rising-edge clk flop that is no synchronizer first stage, ahead
  # of anything but a falling-edge flop, so the chains keep their domain changes and heads.
  # The tails keep their short hop to the scan outputs.
  proc best_place {chain inst} {
    set best -1
    set best_cost inf
    for {set i 0} {$i + 1 < [llength $chain]} {incr i} {
      set after [lindex $chain $i]
      set next [lindex $chain [expr {$i + 1}]]
      if {[string match scan_lockup* [$after getName]] || [dict get $::domain_of [$after getName]] ne {clk rise}
          || [$after getName] in $::first_stages || [string match SDFL* [[$next getMaster] getName]]} {
        continue
      }
      set cost [expr {[distance $after $inst] + [distance $inst $next] - [distance $after $next]}]
      if {$cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    return [list $best $best_cost]
  }

  # Every chain ends at the share or one above it, with exactly the remainder of chains
  # above. Each flop goes to the cheapest chain that still has room.
  set total [expr [join $lengths +] + [llength $new_flops]]
  set share [expr {$total / $SCAN_CHAINS}]
  set extra [expr {$total % $SCAN_CHAINS}]
  if {[tcl::mathfunc::max {*}$lengths] > $share + ($extra > 0)} {
    error "a chain already holds more than the balanced share of $share"
  }
  foreach inst $new_flops {
    set above [llength [lmap length $lengths {expr {$length > $share ? 1 : [continue]}}]]
    set best_chain -1
    set best_cost inf
    for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
      set length [lindex $lengths $c]
      if {$length > $share || ($length == $share && $above >= $extra)} {
        continue
      }
      lassign [best_place [lindex $chains $c] $inst] place cost
      if {$place >= 0 && $cost < $best_cost} {
        set best_chain $c
        set best_place $place
        set best_cost $cost
      }
    }
    if {$best_chain < 0} {
      error "no chain has room for [$inst getName]"
    }
    # The new flop goes in at the next element's own scan input. A start flop's output also
    # drives its logic, through buffers that can carry the scan link too, so cutting the
    # link at its first pin would move functional loads onto the new flop.
    set chain [lindex $chains $best_chain]
    set next_input [scan_input [lindex $chain [expr {$best_place + 1}]]]
    set net [$next_input getNet]
    reconnect $next_input [[scan_output $inst] getNet]
    reconnect [scan_input $inst] $net
    lset chains $best_chain [linsert $chain [expr {$best_place + 1}] $inst]
    lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
  }

  # SCAN ENABLE
  # The new flops take scan_en from a tree of their own, built as the main flow's: groups
  # halved by location until each fits a buffer, then the same over the buffers up to a root
  # beside the pin. scan_en is a constant under every mode's case analysis, so repair would
  # see no slew on it, and the tree's cells and nets are kept as built.
  proc split_group {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
      return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
      [split_group [lrange $sorted $half end] $fanout]]
  }

  proc drive_group {sinks prefix cell fanout} {
    set block [ord::get_db_block]
    set level 0
    while {[llength $sinks] > $fanout} {
      set next {}
      set index 0
      foreach group [split_group $sinks $fanout] {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${prefix}_buffer_${level}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${prefix}_${level}_$index"]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
          reconnect [lindex $sink 0] $net
        }
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
      }
      set sinks $next
      set cell $::SCAN_TRUNK_CELL
      set fanout $::SCAN_TRUNK_FANOUT
      incr level
    }
    return $sinks
  }

  set se_pins {}
  foreach inst $new_flops {
    if {[[[$inst findITerm SE] getNet] getName] eq "scan_en"} {
      lappend se_pins [list [$inst findITerm SE] {*}[centre $inst]]
    }
  }
  set top [drive_group $se_pins eco_ob_scan_en $SCAN_BUFFER_CELL $SCAN_ENABLE_FANOUT]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $SCAN_TRUNK_CELL] eco_ob_scan_en_buffer]
  $root setLocation {*}[port_site scan_en]
  $root setPlacementStatus PLACED
  reconnect [$root findITerm A] [port_net scan_en]
  set enable_net [odb::dbNet_create $block eco_ob_scan_en]
  [$root findITerm Y] connect $enable_net
  foreach sink $top {
    reconnect [lindex $sink 0] $enable_net
  }
  $root setDoNotTouch 1
  $enable_net setDoNotTouch 1
  detailed_placement
  check_placement -verbose
  lock_start_cells PLACED

  # A new flop's output must reach scan inputs alone, through buffers and inverters at most.
  proc scan_terminals {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$depth < 4 && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend found {*}[scan_terminals [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } elseif {[element_of $iterm] eq "NULL"} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return $found
  }
  foreach inst $new_flops {
    set loads [scan_terminals [[scan_output $inst] getNet]]
    if {[llength $loads]} {
      error "new flop [$inst getName] drives [lindex $loads 0], which is no scan input"
    }
  }

  set traced [trace_chains]
  set after_lengths [lmap chain $traced {flops_of $chain}]
  set spread [expr {[tcl::mathfunc::max {*}$after_lengths] - [tcl::mathfunc::min {*}$after_lengths]}]
  puts "eco scan: chains hold [join $after_lengths { }] flops"
  if {$spread > 1 || [expr [join $after_lengths +]] != $total} {
    error "chains are not balanced after the ECO"
  }

  set report [open $REPORT_DIR/scan_chains.tsv w]
  puts $report "chain\tposition\tinstance\tkind\tdomain"
  for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
    set position 0
    set previous_domain ""
    foreach inst [lindex $traced $c] {
      set name [$inst getName]
      if {[string match scan_lockup* $name]} {
        puts $report "$c\t$position\t$name\tlockup\t$previous_domain"
        continue
      }
      set previous_domain [dict get $domain_of $name]
      puts $report "$c\t$position\t$name\tflop\t$previous_domain"
      incr position
    }
  }
  close $report
  save_step points {}
}

# TIMING
# Repair may size and buffer only what the ECO brought, so every start cell is held while
# it runs.
proc hold_start_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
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

proc changes {} {
  set added {}
  set removed {}
  set resized {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $::start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  dict for {name place} $::start_cells {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} {
      lappend removed "$name [lindex $place 0]"
    }
  }
  return [list $added $removed $resized $moved]
}

# The timer estimates the wires of placement, which read otherwise than the kept routes of the
# start nets, so at placement repair buffers and sizes the new logic alone, with every start
# net whose pins did not change held too. Hold is repaired once the wires are extracted.
# Repair legalizes what it adds as it goes, so the start cells are locked first.
proc hold_start_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![$net isDoNotTouch] && [dict exists $::start_nets $name]
        && [dict get $::start_nets $name] eq [net_pins $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

if {[runs placed]} {
  lock_start_cells LOCKED
  set held [concat [hold_start_cells] [hold_start_nets]]
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
  detailed_placement
  check_placement -verbose
  release $held
  lock_start_cells PLACED
  report_modes placed
  save_stage eco_placed
  save_step placed {}
}

# ROUTING
# Only the nets whose pins changed lose their wires, so most wires of release 1.3 stay and the
# paths that the ECO does not touch keep their timing. The router loads the kept wires and
# routes the rest, and it may redraw pieces of kept wires, the clock's root and trunk among
# them, to make way.
proc unroute_changed {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

if {[runs routed]} {
  set rerouted [unroute_changed]
  puts "eco: $rerouted nets routed again"
  global_route -congestion_report_file $REPORT_DIR/eco_congestion.rpt
  detailed_route -output_drc $REPORT_DIR/eco_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  save_step routed {rerouted}
}

# REPAIR ON EXTRACTED WIRES
# Each round repairs on the extracted parasitics, and only the nets that it changes are
# routed again, until a round changes nothing or five rounds have run. Hold takes the stage's margin here, since the
# new wires took up to 3 ps back in trial runs. Setup keeps 15 ps: sign-off's slow corner has
# the largest RC, and it read a read path of the sampler 10 ps slower than this extraction
# did. A single round was not enough, since a mended read net of the sampler macros took a
# detour through the pin rows and missed setup by 97 ps.
for {set round 1} {$round <= 5} {incr round} {
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $work/routed.spef
  read_spef $work/routed.spef
  report_modes "routed, round $round"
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
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 15
  repair_hold $HOLD_ECO_MARGIN
  detailed_placement
  check_placement -verbose
  release $held
  lock_start_cells PLACED
  set mended 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]}]
    # Repair drops the wires of some nets that it tried and left as they were.
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set changed 1
    }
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
  puts "eco: repair round $round routes $mended nets again"
  if {!$mended} {
    break
  }
  global_route -congestion_report_file $REPORT_DIR/eco_mend_congestion.rpt
  detailed_route -output_drc $REPORT_DIR/eco_mend_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
}
if {$mended} {
  puts "eco: the last repair round changed $mended nets, which sign-off times as routed"
}

lassign [changes] added removed_cells resized moved
set spares [lmap inst $added {expr {[spare $inst] ? $inst : [continue]}}]
puts "eco: [llength $added] cells added ([llength $spares] of them spares), [llength $removed_cells] removed,\
  [llength $resized] resized, [llength $moved] moved in all"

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
puts $file "moved [llength $moved]"
foreach name $moved {
  puts $file "  $name"
}
puts $file "nets routed again $rerouted"
close $file
if {[llength $removed_cells] || [llength $resized] || [llength $moved]} {
  error "the ECO changed start cells, listed in $REPORT_DIR/eco_cells.txt"
}

save_stage final
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $LAYOUT_DIR/final.spef
read_spef $LAYOUT_DIR/final.spef
report_modes extracted
