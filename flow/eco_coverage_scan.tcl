# Sourced by the coverage ECO stage once the new cells are placed. The netlist step
# put the new flops at the tails of the chains, and here each moves to the link
# where it adds the least wire.
set block [ord::get_db_block]

# CHAINS AS BUILT
# Each link is the first pin on an element's output net that leads, through the
# buffers that repair put there, to the next element's scan input. Elements are
# scan flops, flops behind a scan mux and lockup latches.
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

# The scan output buffers and the test trees are kept from repair, so they are
# released for the edit and kept again after it.
proc reconnect {term net} {
  if {[$term getTypeName] eq "dbBTerm"} {
    set touched [$term getNet]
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

proc take_out {inst} {
  set input [scan_input $inst]
  set net [$input getNet]
  set head [link_head $inst]
  reconnect $input NULL
  reconnect $head $net
}

proc put_in {inst after} {
  set head [link_head $after]
  set net [[scan_output $after] getNet]
  reconnect $head [[scan_output $inst] getNet]
  reconnect [scan_input $inst] $net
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

# NEW FLOPS
set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
set new_names [lmap inst $new_flops {$inst getName}]
puts "eco scan: [llength $new_flops] new flops"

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
set main_domain [list clk rise]
foreach inst $new_flops {
  if {[dict get $domain_of [$inst getName]] ne $main_domain} {
    error "new flop [$inst getName] is not on the rising edge of clk"
  }
}
set first_stages [synchronizer_first_stages $domain_of]

foreach inst $new_flops {
  take_out $inst
}
set chains [lmap chain $chains {lmap inst $chain {expr {[lsearch -exact $new_names [$inst getName]] >= 0 ? [continue] : $inst}}}]
set lengths [lmap chain $chains {flops_of $chain}]
puts "eco scan: chains without the new flops hold [join $lengths { }]"

# PLACES
# A new flop may follow a rising-edge clk flop that is no synchronizer first
# stage, ahead of anything but a falling-edge flop, so the chains keep their
# domain changes and heads. The tails keep their short hop to the scan outputs.
proc movable {inst} {
  set name [$inst getName]
  return [expr {![string match scan_lockup* $name] && [dict get $::domain_of $name] eq $::main_domain
                && [lsearch -exact $::first_stages $name] < 0}]
}

proc best_place {chain inst} {
  set best -1
  set best_cost inf
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set after [lindex $chain $i]
    if {![movable $after]} {
      continue
    }
    if {$i + 1 == [llength $chain]} {
      continue
    }
    set next [lindex $chain [expr {$i + 1}]]
    if {[string match SDFL* [[$next getMaster] getName]]} {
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

# BALANCE
# Every chain ends at the share or one above it, with exactly the remainder of
# chains above. Each flop goes to the cheapest chain that still has room.
set total [expr [join $lengths +] + [llength $new_flops]]
set share [expr {$total / $SCAN_CHAINS}]
set extra [expr {$total % $SCAN_CHAINS}]
if {[tcl::mathfunc::max {*}$lengths] > $share + ($extra > 0)} {
  error "a chain already holds more than the balanced share of $share"
}
set scan_enable [dict create]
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
  set chain [lindex $chains $best_chain]
  set after [lindex $chain $best_place]
  put_in $inst $after
  lset chains $best_chain [linsert $chain [expr {$best_place + 1}] $inst]
  lset lengths $best_chain [expr {[lindex $lengths $best_chain] + 1}]
  dict set scan_enable [$inst getName] $after
}

# SCAN ENABLE
# The new flops take scan_en from a buffer of their own beside its pin, whose net the
# timing repair below builds a tree for. The nets of the released scan tree are kept from
# repair, so a share of them would be left with loads it cannot drive.
set enable_net [odb::dbNet_create $block eco_tp_scan_en]
set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco_tp_scan_en_buf]
$enable_buffer setLocation {*}[port_site scan_en]
$enable_buffer setPlacementStatus PLACED
reconnect [$enable_buffer findITerm A] [port_net scan_en]
[$enable_buffer findITerm Y] connect $enable_net
foreach inst $new_flops {
  reconnect [$inst findITerm SE] $enable_net
}
set plain_enables {}
foreach chain $chains {
  foreach other $chain {
    if {[string match SDF* [[$other getMaster] getName]] && [lsearch -exact $new_names [$other getName]] < 0
        && [[[$other findITerm SE] getNet] getName] ne "eco_tp_capture_scan_en"} {
      lappend plain_enables $other
    }
  }
}

# SYNCHRONIZER FIRST STAGES
# An input register that follows a synchronizer's first stage in its chain keeps the plain
# scan enable, or the first stage would feed a second flop in capture.
set traced [trace_chains]
set kept_plain {}
foreach chain $traced {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    set before [lindex $chain [expr {$i - 1}]]
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [lsearch -exact $first_stages [$before getName]] < 0
        || [[$enable getNet] getName] ne "eco_tp_capture_scan_en"} {
      continue
    }
    set nearest [lindex $plain_enables 0]
    foreach other $plain_enables {
      if {[distance $other $inst] < [distance $nearest $inst]} {
        set nearest $other
      }
    }
    reconnect $enable [[$nearest findITerm SE] getNet]
    lappend kept_plain [$inst getName]
    puts "eco scan: [$inst getName] follows the first stage [$before getName] and keeps the plain scan enable"
  }
}
set file [open $REPORT_DIR/input_registers.txt]
set lines [split [string trimright [read $file] \n] \n]
close $file
set file [open $REPORT_DIR/input_registers.txt w]
foreach line $lines {
  set name [lindex [split $line \t] 0]
  if {[lsearch -exact $kept_plain $name] < 0 && [lsearch -exact $kept_plain [string map {\\ {}} $name]] < 0} {
    puts $file $line
  }
}
close $file

# CHECK
set traced [trace_chains]
set after_lengths [lmap chain $traced {flops_of $chain}]
set spread [expr {[tcl::mathfunc::max {*}$after_lengths] - [tcl::mathfunc::min {*}$after_lengths]}]
puts "eco scan: chains hold [join $after_lengths { }] flops"
if {$spread > 1 || [expr [join $after_lengths +]] != $total} {
  error "chains are not balanced after the ECO"
}

# CHAIN REPORT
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
