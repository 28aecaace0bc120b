source [file join [file dirname [info script]] common.tcl]

open_stage place

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN CELLS
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    set cell [dict create inst $inst si [$inst findITerm SI] se [list [$inst findITerm SE]] se_bar {}]
    set falling [expr {$edge eq "L"}]
  } elseif {[set mux [$block findInst "${name}_scan_mux"]] ne "NULL"} {
    set cell [dict create inst $inst si [$mux findITerm B1] se [list [$mux findITerm B2]] se_bar [list [$mux findITerm A2]]]
    set falling 0
  } else {
    continue
  }
  dict set cell out [$inst findITerm QN]
  dict set cell clock [$inst findITerm CLK]
  dict set cell domain [clock_of [$inst findITerm CLK] $falling]
  lassign [centre $inst] x y
  dict set cell x $x
  dict set cell y $y
  dict set cells $name $cell
}

set domain_of [dict create]
dict for {name cell} $cells {
  dict set domain_of $name [dict get $cell domain]
}
set first_stages [synchronizer_first_stages $domain_of]
puts "scan stitch: [llength $first_stages] synchronizer first stages"

# DOMAIN ORDER
# Falling-edge domains go first so that they stand at the head of their
# chain. With the shift clocks resting low, a rising-edge flop ahead of a
# falling-edge one would pass its new bit on in the same pulse.
set domains [dict create]
dict for {name cell} $cells {
  dict lappend domains [dict get $cell domain] $name
}
set main ""
dict for {domain names} $domains {
  if {$main eq "" || [llength $names] > [llength [dict get $domains $main]]} {
    set main $domain
  }
}
if {[lindex $main 1] ne "rise"} {
  error "the largest domain $main is not a rising-edge one"
}
set others {}
foreach edge {fall rise} {
  foreach domain [lsort [dict keys $domains]] {
    if {$domain ne $main && [lindex $domain 1] eq $edge} {
      lappend others $domain
    }
  }
}
foreach domain [concat $others [list $main]] {
  puts "scan stitch: domain $domain [llength [dict get $domains $domain]] flops"
}

# CHAIN LENGTHS
set total [dict size $cells]
set capacity {}
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  lappend capacity [expr {$total / $SCAN_CHAINS + ($c < $total % $SCAN_CHAINS ? 1 : 0)}]
}
set chains [lrepeat $SCAN_CHAINS {}]

proc nearest_order {names start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $names] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach name $names {
      set distance [expr {abs([dict get $::cells $name x] - $x) + abs([dict get $::cells $name y] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set name [lindex $names $best]
    lappend order $name
    set names [lreplace $names $best $best]
    set x [dict get $::cells $name x]
    set y [dict get $::cells $name y]
  }
  return $order
}

# SMALL DOMAINS
# They join the chain whose stripe lies nearest their centre, in the order
# above, and spill into the next chain when it is full.
set sum_x 0.0
foreach domain $others {
  foreach name [dict get $domains $domain] {
    set sum_x [expr {$sum_x + [dict get $cells $name x]}]
  }
}
set core [$block getCoreArea]
set stripe_width [expr {double([$core dx]) / $SCAN_CHAINS}]
set chain 0
if {[llength $others] > 0} {
  set count 0
  foreach domain $others {
    incr count [llength [dict get $domains $domain]]
  }
  set chain [expr {min($SCAN_CHAINS - 1, int(($sum_x / $count - [$core xMin]) / $stripe_width))}]
}
set start_x [expr {[$core xMin] + ($chain + 0.5) * $stripe_width}]
set start_y [$core yMin]
foreach domain $others {
  set order [nearest_order [dict get $domains $domain] $start_x $start_y]
  foreach name $order {
    while {[llength [lindex $chains $chain]] >= [lindex $capacity $chain]} {
      incr chain
    }
    lset chains $chain [concat [lindex $chains $chain] [list $name]]
  }
  set last [lindex $order end]
  set start_x [dict get $cells $last x]
  set start_y [dict get $cells $last y]
}

# MAIN DOMAIN
# Sixteen stripes from west to east, one a chain, each sized to what its
# chain still holds. A chain climbs the west half of its stripe and comes
# back down the east half, so both ends stay near its pins on the south edge.
set by_x [lsort -real -index 1 [lmap name [dict get $domains $main] {list $name [dict get $cells $name x]}]]
set position 0
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set room [expr {[lindex $capacity $c] - [llength [lindex $chains $c]]}]
  set stripe [lmap pair [lrange $by_x $position [expr {$position + $room - 1}]] {lindex $pair 0}]
  incr position $room
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -real -index 1 [lmap name [lrange $stripe 0 [expr {$half - 1}]] {list $name [dict get $cells $name y]}]]
  set down [lsort -real -decreasing -index 1 [lmap name [lrange $stripe $half end] {list $name [dict get $cells $name y]}]]
  set order [concat [lmap pair $up {lindex $pair 0}] [lmap pair $down {lindex $pair 0}]]
  lset chains $c [concat [lindex $chains $c] $order]
}

# CHAIN TAILS
# A chain that would end on a synchronizer first stage swaps it with the
# nearest flop of the same domain, so the scan output never samples a
# crossing.
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain [lindex $chains $c]
  set tail [lindex $chain end]
  if {[lsearch -exact $first_stages $tail] < 0} {
    continue
  }
  set domain [dict get $cells $tail domain]
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set name [lindex $chain $i]
    if {[dict get $cells $name domain] eq $domain && [lsearch -exact $first_stages $name] < 0} {
      break
    }
  }
  if {$i < 0} {
    error "chain $c can only end on a synchronizer first stage"
  }
  lset chain end $name
  lset chain $i $tail
  lset chains $c $chain
  puts "scan stitch: chain $c ends on $name in place of $tail"
}

# DOMAIN CHANGES
# A lockup latch hangs on the flop before each change of domain, so that flop
# must not be a synchronizer first stage either. It swaps with the nearest
# earlier flop of its domain that sits inside a run of that domain.
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain [lindex $chains $c]
  for {set i 0} {$i < [llength $chain] - 1} {incr i} {
    set name [lindex $chain $i]
    set domain [dict get $cells $name domain]
    if {$domain eq [dict get $cells [lindex $chain [expr {$i + 1}]] domain]} {
      continue
    }
    if {[lsearch -exact $first_stages $name] < 0} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $chain $j]
      if {[dict get $cells $other domain] eq $domain
          && [dict get $cells [lindex $chain [expr {$j + 1}]] domain] eq $domain
          && [lsearch -exact $first_stages $other] < 0} {
        break
      }
    }
    if {$j < 0} {
      error "chain $c changes domain after a synchronizer first stage ($name)"
    }
    lset chain $i $other
    lset chain $j $name
    puts "scan stitch: chain $c changes domain after $other in place of $name"
  }
  lset chains $c $chain
}

# STITCH
# The cells that DFT adds are kept as built once the stitch is done.
set kept {}
proc keep {inst net} {
  lappend ::kept $inst $net
}

set latches 0
set report [open $REPORT_DIR/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tkind\tdomain"

proc out_net {cell} {
  set pin [dict get $cell out]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [new_net "[[dict get $cell inst] getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# Frees a scan output from the constant that the netlist drives it with,
# and removes the cells that drove nothing else.
proc remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set chain [lindex $chains $c]
  set in_buffer [new_cell $SCAN_BUFFER_CELL "scan_in_buffer_$c" {*}[port_site "scan_in\[$c\]"]]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$c\]"]
  set net [new_net "scan_in_$c"]
  [$in_buffer findITerm Y] connect $net
  keep $in_buffer $net

  set previous ""
  set position 0
  foreach name $chain {
    set cell [dict get $cells $name]
    if {$previous ne "" && [dict get $previous domain] ne [dict get $cell domain]} {
      lassign [centre [dict get $previous inst]] x y
      set latch [new_cell $SCAN_LOCKUP_CELL "scan_lockup_${c}_$position" $x $y]
      [$latch findITerm CLK] connect [[dict get $previous clock] getNet]
      [$latch findITerm D] connect $net
      set net [new_net "scan_lockup_${c}_${position}_q"]
      [$latch findITerm Q] connect $net
      puts $report "$c\t$position\t[$latch getName]\tlockup\t[dict get $previous domain]"
      incr latches
    }
    [dict get $cell si] connect $net
    set net [out_net $cell]
    puts $report "$c\t$position\t$name\tflop\t[dict get $cell domain]"
    set previous $cell
    incr position
  }

  set out_bterm [$block findBTerm "scan_out\[$c\]"]
  set out_driver [driver_of [$out_bterm getNet]]
  if {$out_driver eq "NULL" || [$out_driver getTypeName] ne "dbITerm"
      || ![regexp {^BUF} [[[$out_driver getInst] getMaster] getName]]} {
    set out_buffer [new_cell $SCAN_BUFFER_CELL "scan_out_buffer_$c" {*}[port_site "scan_out\[$c\]"]]
    [$out_buffer findITerm Y] connect [port_net "scan_out\[$c\]"]
  } else {
    set out_buffer [$out_driver getInst]
  }
  keep $out_buffer ""
  set input [$out_buffer findITerm A]
  set constant [$input getNet]
  $input disconnect
  $input connect $net
  if {$constant ne "NULL"} {
    remove_dead $constant
  }
}
close $report

# SCAN ENABLE TREE
# Recursive halving by location until every group fits one buffer, then
# the same over the buffers, up to the port. scan_en is a constant under
# every mode's case analysis, so repair would strip the tree: its cells and
# nets are kept as built.
set se_pins {}
set se_bar_pins {}
dict for {name cell} $cells {
  lassign [centre [dict get $cell inst]] x y
  foreach pin [dict get $cell se] {
    lappend se_pins [list $pin $x $y]
  }
  foreach pin [dict get $cell se_bar] {
    lappend se_bar_pins [list $pin $x $y]
  }
}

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
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_group [lrange $sorted $half end] $fanout]]
}

# Leaves drive the enable pins near them. The levels above span the die,
# so they take stronger buffers and fewer loads to keep the slew limit.
set tree_buffers 0
proc drive_group {sinks prefix cell fanout} {
  set level 0
  while {[llength $sinks] > $fanout} {
    set next {}
    set index 0
    foreach group [split_group $sinks $fanout] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
      set buffer [new_cell $cell "${prefix}_buffer_${level}_$index" $x $y]
      set net [new_net "${prefix}_${level}_$index"]
      [$buffer findITerm Y] connect $net
      foreach sink $group {
        [lindex $sink 0] connect $net
      }
      keep $buffer $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr ::tree_buffers
    }
    set sinks $next
    set cell $::SCAN_TRUNK_CELL
    set fanout $::SCAN_TRUNK_FANOUT
    incr level
  }
  return $sinks
}

set top [drive_group $se_pins scan_enable $SCAN_BUFFER_CELL $SCAN_ENABLE_FANOUT]
proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

if {[llength $se_bar_pins] > 0} {
  lassign [centroid $se_bar_pins] x y
  set inverter [new_cell $SCAN_INVERTER_CELL scan_enable_inverter $x $y]
  set net [new_net scan_enable_bar]
  [$inverter findITerm Y] connect $net
  foreach sink [drive_group $se_bar_pins scan_enable_bar $SCAN_BUFFER_CELL $SCAN_ENABLE_FANOUT] {
    [lindex $sink 0] connect $net
  }
  keep $inverter $net
  lappend top [list [$inverter findITerm A] $x $y]
}
set root [new_cell $SCAN_TRUNK_CELL scan_enable_buffer {*}[port_site scan_en]]
[$root findITerm A] connect [port_net scan_en]
set net [new_net scan_enable]
[$root findITerm Y] connect $net
foreach sink [drive_group $top scan_enable_top $SCAN_TRUNK_CELL $SCAN_TRUNK_FANOUT] {
  [lindex $sink 0] connect $net
}
keep $root $net

# TEST MODE TREE
# test_mode is as static as scan_en, under case analysis in every mode, so
# repair gives it no proper tree. The buffers and inverters that placement
# hung on it come out, and it gets the same tree as scan_en, with one
# inverter for the pins that take it inverted.
proc static_sinks {net {inverted 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      set sinks [concat $sinks [static_sinks $out [expr {$inverted ^ [string match INV* $master]}]]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y $inverted]
    }
  }
  return $sinks
}

set test_net [port_net test_mode]
set test_pins {}
set test_bar_pins {}
foreach sink [static_sinks $test_net] {
  lassign $sink iterm x y inverted
  $iterm disconnect
  if {$inverted} {
    lappend test_bar_pins [list $iterm $x $y]
  } else {
    lappend test_pins [list $iterm $x $y]
  }
}
set top [drive_group $test_pins test_mode $SCAN_BUFFER_CELL $SCAN_ENABLE_FANOUT]
if {[llength $test_bar_pins] > 0} {
  lassign [centroid $test_bar_pins] x y
  set inverter [new_cell $SCAN_INVERTER_CELL test_mode_inverter $x $y]
  set net [new_net test_mode_bar]
  [$inverter findITerm Y] connect $net
  foreach sink [drive_group $test_bar_pins test_mode_bar $SCAN_BUFFER_CELL $SCAN_ENABLE_FANOUT] {
    [lindex $sink 0] connect $net
  }
  keep $inverter $net
  lappend top [list [$inverter findITerm A] $x $y]
}
set root [new_cell $SCAN_TRUNK_CELL test_mode_buffer {*}[port_site test_mode]]
[$root findITerm A] connect $test_net
set net [new_net test_mode_tree]
[$root findITerm Y] connect $net
foreach sink [drive_group $top test_mode_top $SCAN_TRUNK_CELL $SCAN_TRUNK_FANOUT] {
  [lindex $sink 0] connect $net
}
keep $root $net

foreach {inst net} $kept {
  $inst setDoNotTouch 1
  if {$net ne ""} {
    $net setDoNotTouch 1
  }
}

global_connect

puts "scan stitch: $total flops in $SCAN_CHAINS chains of [tcl::mathfunc::min {*}$capacity] to [tcl::mathfunc::max {*}$capacity], $latches lockup latches, $tree_buffers buffers on scan_en and test_mode"

save_stage scan_stitch
