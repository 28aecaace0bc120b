# Sourced by the ECO stage on the open layout, with the removed registers listed in
# the file eco_removed names.
set block [ord::get_db_block]

# REMOVED REGISTERS
# The netlist step lists the released flops that the patched netlist no longer holds.
set removed [dict create]
set file [open $eco_removed]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "removed register $name is not in the layout"
  }
  dict set removed [$inst getName] $inst
}
close $file
puts "eco scan: [dict size $removed] registers leave the chains"

# CHAINS AS BUILT
# Each link is the first pin on an element's output net that leads, through the
# buffers that repair put there, to the next element's scan input. Elements are
# scan flops, flops behind a scan mux and lockup latches.
proc scan_input {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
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

# Returns {head next} for the one scan load of net, where next is an element or
# the scan output port's name.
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

# The pin that carries the link out of element, toward the next one or the port
proc link_head {inst} {
  set loads [follow [[scan_output $inst] getNet]]
  if {[llength $loads] != 1} {
    error "[$inst getName] has [llength $loads] scan loads"
  }
  return [lindex $loads 0 0]
}

set chains [trace_chains]
set before [lmap chain $chains {flops_of $chain}]
puts "eco scan: chains as released hold [join $before { }] flops"

# The scan output buffers and the test trees are kept from repair, so they are
# released for the edit and kept again after it.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  set nets {}
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend nets $touched
    }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $kept
  foreach touched $nets {
    $touched setDoNotTouch 1
  }
}

# TAKING FLOPS OUT
# The link that left a flop now starts on the net that fed its scan input, so the
# buffers on both sides stay where they are.
proc take_out {inst} {
  set input [scan_input $inst]
  set net [$input getNet]
  set head [link_head $inst]
  reconnect $input NULL
  reconnect $head $net
}

# PUTTING FLOPS IN
# The flop goes between two elements of its new chain, and the old link from the
# first one now starts on the flop's output.
proc put_in {inst after} {
  set head [link_head $after]
  set net [[scan_output $after] getNet]
  reconnect $head [[scan_output $inst] getNet]
  reconnect [scan_input $inst] $net
}

set edits 0
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  set kept {}
  foreach inst [lindex $chains $c] {
    if {[dict exists $removed [$inst getName]]} {
      take_out $inst
      incr edits
    } else {
      lappend kept $inst
    }
  }
  lset chains $c $kept
}
set lengths [lmap chain $chains {flops_of $chain}]
puts "eco scan: after the removed flops leave, [join $lengths { }]"

# BALANCE
# Flops pass between neighbouring chains only, whose stripes of the main clock
# domain meet, so each chain keeps to its part of the core. A flop passed west leaves the
# west end of its chain's stripe, and one passed east the east end, and each goes
# in where it adds the least wire. Falling-edge flops, flops of other domains and
# synchronizer first stages stay in their chains.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set main_domain [list clk rise]
set domain_of [dict create]
foreach chain $chains {
  foreach inst $chain {
    if {![string match scan_lockup* [$inst getName]]} {
      set falling [string match SDFL* [[$inst getMaster] getName]]
      dict set domain_of [$inst getName] [clock_of [$inst findITerm CLK] $falling]
    }
  }
}
set first_stages [synchronizer_first_stages $domain_of]

proc movable {inst} {
  set name [$inst getName]
  return [expr {![string match scan_lockup* $name] && [dict get $::domain_of $name] eq $::main_domain
                && [lsearch -exact $::first_stages $name] < 0}]
}

# Where inst adds the least wire after an element of the main domain's run,
# or at the tail
proc best_place {chain inst} {
  set best -1
  set best_cost inf
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set after [lindex $chain $i]
    if {![movable $after]} {
      continue
    }
    if {$i + 1 < [llength $chain]} {
      set next [lindex $chain [expr {$i + 1}]]
      set cost [expr {[distance $after $inst] + [distance $inst $next] - [distance $after $next]}]
    } else {
      set cost [distance $after $inst]
    }
    if {$cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  if {$best < 0} {
    error "no place for [$inst getName] in its new chain"
  }
  return $best
}

proc pass_flop {from to} {
  set source [lindex $::chains $from]
  set west [expr {$to < $from}]
  set pick -1
  set pick_x 0
  for {set i 0} {$i < [llength $source] - 1} {incr i} {
    set inst [lindex $source $i]
    if {![movable $inst]} {
      continue
    }
    set x [lindex [centre $inst] 0]
    if {$pick < 0 || ($west && $x < $pick_x) || (!$west && $x > $pick_x)} {
      set pick $i
      set pick_x $x
    }
  }
  if {$pick < 0} {
    error "chain $from has no flop to pass"
  }
  set inst [lindex $source $pick]
  take_out $inst
  lset ::chains $from [lreplace $source $pick $pick]
  set target [lindex $::chains $to]
  set place [best_place $target $inst]
  put_in $inst [lindex $target $place]
  lset ::chains $to [linsert $target [expr {$place + 1}] $inst]
  puts "eco scan: [$inst getName] passes from chain $from to chain $to"
}

# Which chains keep the extra flop is chosen to pass the fewest flops: the flops
# that cross the border after chain i are the sum of its and the western chains'
# surplus, and a dynamic program over the chains and the extras spent so far finds
# the least total of those crossings.
set total [expr [join $lengths +]]
set share [expr {$total / $SCAN_CHAINS}]
set extra [expr {$total % $SCAN_CHAINS}]
set cost [dict create 0 0]
set choice [dict create]
set prefix 0
for {set c 0} {$c < $SCAN_CHAINS} {incr c} {
  incr prefix [lindex $lengths $c]
  set next [dict create]
  dict for {spent so_far} $cost {
    foreach gets {0 1} {
      set now [expr {$spent + $gets}]
      if {$now > $extra} {
        continue
      }
      set crossing [expr {$c < $SCAN_CHAINS - 1 ? abs($prefix - ($c + 1) * $share - $now) : 0}]
      set total_cost [expr {$so_far + $crossing}]
      if {![dict exists $next $now] || $total_cost < [dict get $next $now]} {
        dict set next $now $total_cost
        dict set choice $c,$now [list $spent $gets]
      }
    }
  }
  set cost $next
}
set targets [lrepeat $SCAN_CHAINS $share]
set spent $extra
for {set c [expr {$SCAN_CHAINS - 1}]} {$c >= 0} {incr c -1} {
  lassign [dict get $choice $c,$spent] before gets
  lset targets $c [expr {$share + $gets}]
  set spent $before
}
puts "eco scan: chains keep [join $targets { }] flops, [dict get $cost $extra] passes"

set passed 0
for {set c 0} {$c < $SCAN_CHAINS - 1} {incr c} {
  set surplus [expr {[flops_of [lindex $chains $c]] - [lindex $targets $c]}]
  for {set i 0} {$i < abs($surplus)} {incr i} {
    if {$surplus > 0} {
      pass_flop $c [expr {$c + 1}]
    } else {
      pass_flop [expr {$c + 1}] $c
    }
    incr passed
  }
}

# CHECK
set traced [trace_chains]
set after [lmap chain $traced {flops_of $chain}]
set spread [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}]
puts "eco scan: $edits flops taken out, $passed passed between chains, chains hold [join $after { }] flops"
if {$spread > 1 || [expr [join $after +]] != $total} {
  error "chains are not balanced after the ECO"
}
dict for {name inst} $removed {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "$name is still on a chain"
  }
}


# CHAIN REPORT
# The same table as the stitch writes, for the scan flush check and the test notes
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
