source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail_place"}]
read_db $LAYOUT_DIR/$stage.odb
set block [ord::get_db_block]

set failures 0
proc check {name passed detail} {
  puts "[expr {$passed ? "PASS" : "FAIL"}]  $name  $detail"
  if {!$passed} {
    incr ::failures
  }
}

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# TARGETS
# From the specification: the outline, the pin edges, the layers and the
# scan structure.
set target_utilization 0.52
set target_aspect_ratio 1.6
set aspect_tolerance 0.03
set max_placed_utilization 0.70
set target_chains 16
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

# SETTINGS
check settings/utilization [expr {abs($CORE_UTILIZATION - $target_utilization) < 1e-6}] "CORE_UTILIZATION $CORE_UTILIZATION"
check settings/aspect_ratio [expr {abs($CORE_ASPECT_RATIO - $target_aspect_ratio) < 1e-6}] "CORE_ASPECT_RATIO $CORE_ASPECT_RATIO"
check settings/routing_layers [expr {[lsearch $signal_layers $MIN_ROUTING_LAYER] >= 0 && $MAX_ROUTING_LAYER eq "M7"}] \
  "$MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, clock $MIN_CLK_ROUTING_LAYER"
set pin_layers [concat $PIN_LAYERS_HORIZONTAL $PIN_LAYERS_VERTICAL $MESH_PIN_LAYER]
check settings/pin_layers [expr {[llength [lmap layer $pin_layers {expr {[lsearch $signal_layers $layer] < 0 ? $layer : [continue]}}]] == 0}] \
  $pin_layers
check settings/scan_chains [expr {$SCAN_CHAINS == $target_chains}] "SCAN_CHAINS $SCAN_CHAINS"

# OUTLINE
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect [expr {$core_height / $core_width}]
check outline/aspect_ratio [expr {abs($aspect - $target_aspect_ratio) <= $aspect_tolerance}] \
  [format "%.3f x %.3f um, %.3f" $core_width $core_height $aspect]
set margin [tcl::mathfunc::min [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
check outline/die_margin [expr {$margin >= 2.0}] [format "%.3f um least" $margin]

set starting ""
if {[file exists $REPORT_DIR/outline.rpt]} {
  set file [open $REPORT_DIR/outline.rpt]
  regexp {utilization_pct ([0-9.]+)} [read $file] -> starting
  close $file
}
check outline/starting_utilization [expr {$starting ne "" && abs($starting / 100.0 - $target_utilization) <= 0.005}] \
  "$starting % of the synthesized netlist"

set core_area [expr {$core_width * $core_height}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
check outline/placed_utilization [expr {$used / $core_area <= $max_placed_utilization}] \
  [format "%.1f %%" [expr {100.0 * $used / $core_area}]]

# MACROS
set role {
  u_sram_dat0* {R0 east}
  u_sram_dat1* {R0 east}
  u_sram_hdr*  {R0 east}
  u_sram_smp0* {R0 north}
  u_sram_smp1* {R0 north}
  u_sram_tbl0* {MY west}
  u_sram_tbl1* {MY west}
  u_sram_tbl2* {MY west}
}
set middle [expr {($core_y0 + $core_y1) / 2}]
set macros [macro_instances]
check macros/count [expr {[llength $macros] == 8}] "[llength $macros] macros"
foreach {pattern expected} $role {
  lassign $expected orientation place
  set found [macro_instances $pattern]
  if {[llength $found] != 1} {
    check macros/$pattern 0 "[llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set name [lindex [split [$inst getName] ./] 0]
  check macros/$name/orientation [expr {[$inst getOrient] eq $orientation}] "[$inst getOrient], expected $orientation"
  check macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  check macros/$name/inside [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}] \
    [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
  check macros/$name/pin_grid [expr {abs(fmod($y0 + 1e-4, 0.048)) < 1e-3}] [format "origin y %.3f on the 0.048 um M4 grid" $y0]
  switch $place {
    east  { check macros/$name/place [expr {abs($x1 - $core_x1) < 0.01}] "flush with the east edge" }
    west  { check macros/$name/place [expr {abs($x0 - $core_x0) < 0.01 && ($y0 + $y1) / 2 > $middle}] "flush with the west edge, north half" }
    north { check macros/$name/place [expr {($y0 + $y1) / 2 > $middle}] "north half" }
  }
}

# No strap column may cross all four 64x256.
set large [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $inst : [continue]}}]
set overlap_x0 -1e9
set overlap_x1 1e9
foreach inst $large {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set overlap_x0 [expr {max($overlap_x0, $x0)}]
  set overlap_x1 [expr {min($overlap_x1, $x1)}]
}
check macros/no_column_of_four [expr {$overlap_x1 <= $overlap_x0}] [format "%.3f um in common" [expr {max(0, $overlap_x1 - $overlap_x0)}]]

# Macros overlap nothing, and the channels between them are either closed
# by the halos or wide enough for taps.
set closed_x [expr {2 * $MACRO_HALO_X + 1e-3}]
set closed_y [expr {2 * $MACRO_HALO_Y + 1e-3}]
set overlaps 0
set narrow {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [box_um [[lindex $macros $i] getBBox]] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [box_um [[lindex $macros $j] getBBox]] bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < -1e-3 && $gap_y < -1e-3} {
      incr overlaps
    } elseif {$gap_y < 0 && $gap_x > $closed_x && $gap_x < $CHANNEL_MIN - 1e-3} {
      lappend narrow [format "%.2f um" $gap_x]
    } elseif {$gap_x < 0 && $gap_y > $closed_y && $gap_y < $CHANNEL_MIN - 1e-3} {
      lappend narrow [format "%.2f um" $gap_y]
    }
  }
}
check macros/overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
check macros/channels [expr {[llength $narrow] == 0}] "channels under $CHANNEL_MIN um: [join $narrow {, }]"

# KEEP-OUTS
set m4 [[ord::get_db_tech] findLayer M4]
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0.0
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area getTechLayer] ne $m4} {
      continue
    }
    set dx [expr {min([$area xMax], [$box xMax]) - max([$area xMin], [$box xMin])}]
    set dy [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set covered [expr {$covered + double($dx) * $dy}]
    }
  }
  if {$covered >= 0.95 * double([$box dx]) * [$box dy]} {
    incr blocked
  }
}
check keepout/m4_over_macros [expr {$blocked == [llength $macros]}] "$blocked of [llength $macros] macros"

proc halo_box {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [list [expr {$x0 - $::MACRO_HALO_X + 1e-3}] [expr {$y0 - $::MACRO_HALO_Y + 1e-3}] \
    [expr {$x1 + $::MACRO_HALO_X - 1e-3}] [expr {$y1 + $::MACRO_HALO_Y - 1e-3}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [halo_box $macro] hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      incr intruders
      break
    }
  }
}
check keepout/halo_cells [expr {$intruders == 0}] "$intruders cells inside a macro halo"
set row_hits 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [halo_box $macro] hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      incr row_hits
    }
  }
}
check keepout/rows [expr {$row_hits == 0}] "$row_hits rows reach into a macro halo"

# PINS
set sides {
  west  {ev_* chk_* dl_* clk rst_n}
  east  {mesh_*}
  south {reg_* tck tms tdi tdo trst_n test_mode scan_en scan_in* scan_out*}
}
set misplaced {}
set unplaced {}
set wrong_layer {}
set band [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$side ne $expected} {
    lappend misplaced "$name ($side)"
  }
  if {[lsearch $signal_layers $layer] < 0} {
    lappend wrong_layer "$name ($layer)"
  }
  foreach group {dl ev chk mesh} {
    if {[string match ${group}_* $name]} {
      dict lappend band $group $y
      dict lappend band ${group}_layer $layer
    }
  }
  if {$name eq "clk"} {
    set clock_y $y
  }
}
check pins/placed [expr {[llength $unplaced] == 0}] "unplaced: [lrange $unplaced 0 9]"
check pins/sides [expr {[llength $misplaced] == 0}] "wrong edge: [lrange $misplaced 0 9]"
check pins/layers [expr {[llength $wrong_layer] == 0}] "off the signal layers: [lrange $wrong_layer 0 9]"
set dl_top [tcl::mathfunc::max {*}[dict get $band dl]]
set dl_bottom [tcl::mathfunc::min {*}[dict get $band dl]]
set north_bottom [tcl::mathfunc::min {*}[concat [dict get $band ev] [dict get $band chk]]]
check pins/event_north_of_data [expr {$north_bottom > $dl_top}] [format "ev and chk from %.2f um, dl up to %.2f um" $north_bottom $dl_top]
set die_middle [expr {($die_y0 + $die_y1) / 2}]
check pins/data_in_middle [expr {$dl_bottom < $die_middle && $dl_top > $die_middle}] [format "dl from %.2f to %.2f um" $dl_bottom $dl_top]
check pins/clock_in_middle [expr {abs($clock_y - $die_middle) < 0.05 * ($die_y1 - $die_y0)}] [format "clk at %.2f um" $clock_y]
set column [lmap inst [macro_instances u_sram_dat*] {box_um [$inst getBBox]}]
lappend column [box_um [[lindex [macro_instances u_sram_hdr*] 0] getBBox]]
set column_bottom [tcl::mathfunc::min {*}[lmap box $column {lindex $box 1}]]
set column_top [tcl::mathfunc::max {*}[lmap box $column {lindex $box 3}]]
set mesh_y [dict get $band mesh]
check pins/mesh_beside_column [expr {[tcl::mathfunc::min {*}$mesh_y] >= $column_bottom && [tcl::mathfunc::max {*}$mesh_y] <= $column_top}] \
  [format "mesh pins from %.2f to %.2f um, column from %.2f to %.2f um" [tcl::mathfunc::min {*}$mesh_y] [tcl::mathfunc::max {*}$mesh_y] $column_bottom $column_top]
check pins/mesh_on_m6 [expr {[lsort -unique [dict get $band mesh_layer]] eq $MESH_PIN_LAYER}] [lsort -unique [dict get $band mesh_layer]]

# ROUTING LAYERS
set strap_layers [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set strap_layers $net_name [[$box getTechLayer] getName] 1
      }
    }
  }
  set layers [dict keys [dict get $strap_layers $net_name]]
  check grid/$net_name [expr {"M8" in $layers && "M9" in $layers && "M5" in $layers}] "straps on [lsort $layers]"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getName] in $power_layers} {
      incr high_wires
    }
  }
}
check routing/no_signal_on_power_layers [expr {$high_wires == 0}] "$high_wires signal shapes on M8 or M9"

# SCAN CHAINS
# Each chain is traced from its scan input along the scan pins, and
# through the buffers and inverters that repair may have put on a link.
proc scan_successor {net {depth 0}} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {([string match SDF* $master] && $pin eq "SI")
        || ([string match *_scan_mux [$inst getName]] && $pin eq "B1")
        || ([string match scan_lockup* [$inst getName]] && $pin eq "D")} {
      lappend next $iterm
    } elseif {$depth < 4 && [regexp {^(BUF|INV|HB)} $master] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
      set next [concat $next [scan_successor $out [expr {$depth + 1}]]]
    }
  }
  return $next
}

proc scan_output {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 4 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
      set port [scan_output $out [expr {$depth + 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

set scan_cells [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    dict set scan_cells [$inst getName] [clock_of [$inst findITerm CLK] [expr {$edge eq "L"}]]
  } elseif {[$block findInst "[$inst getName]_scan_mux"] ne "NULL"} {
    dict set scan_cells [$inst getName] [clock_of [$inst findITerm CLK] 0]
  }
}
set first_stages [synchronizer_first_stages $scan_cells]

set lengths {}
set seen [dict create]
set problems {}
set changes 0
for {set c 0} {$c < $target_chains} {incr c} {
  set bterm [$block findBTerm "scan_in\[$c\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$c\] drives nothing"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set flops 0
  set rising_seen 0
  set previous_domain ""
  set previous ""
  set end ""
  for {set steps 0} {$steps < 100000} {incr steps} {
    set end [scan_output $net]
    if {$end ne ""} {
      break
    }
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      lappend problems "chain $c forks or stops after $flops flops ([llength $next] scan loads)"
      break
    }
    set inst [[lindex $next 0] getInst]
    set name [$inst getName]
    if {[string match scan_lockup* $name]} {
      set latch_domain [clock_of [$inst findITerm CLK] 0]
      if {[lindex $latch_domain 0] ne [lindex $previous_domain 0]} {
        lappend problems "$name is not clocked by the launching domain $previous_domain"
      }
      set net [[$inst findITerm Q] getNet]
      set previous lockup
      continue
    }
    if {[string match *_scan_mux $name]} {
      set name [string range $name 0 end-9]
      set inst [$block findInst $name]
    }
    if {[dict exists $seen $name]} {
      lappend problems "$name is on two chains"
      break
    }
    dict set seen $name $c
    set domain [dict get $scan_cells $name]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      incr changes
      if {$previous ne "lockup"} {
        lappend problems "chain $c changes from $previous_domain to $domain without a lockup latch"
      }
    }
    if {[lindex $domain 1] eq "rise"} {
      set rising_seen 1
    } elseif {$rising_seen} {
      lappend problems "chain $c has the falling-edge flop $name behind a rising-edge one"
    }
    set previous_domain $domain
    set previous $name
    incr flops
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $c stops at $name"
      break
    }
  }
  if {$end ne "scan_out\[$c\]"} {
    lappend problems "chain $c ends at '$end'"
  }
  if {[lsearch -exact $first_stages $previous] >= 0} {
    lappend problems "chain $c ends on the synchronizer first stage $previous"
  }
  lappend lengths $flops
}
set domain_count [llength [lsort -unique [dict values $scan_cells]]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan/all_flops [expr {[dict size $seen] == [dict size $scan_cells]}] "[dict size $seen] of [dict size $scan_cells] scan flops on chains"
check scan/balance [expr {$spread <= 1}] "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
check scan/domain_changes [expr {$changes <= $domain_count - 1}] "$changes changes for $domain_count domains"
check scan/structure [expr {[llength $problems] == 0}] [join [lrange $problems 0 4] "; "]

# Scan enable reaches every scan flop through buffers alone, none over
# SCAN_ENABLE_FANOUT loads.
set fanout_over 0
set reached 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDF* $master] || [string match *_scan_mux [$inst getName]]} {
      incr reached
    }
  }
  if {$loads > $SCAN_ENABLE_FANOUT} {
    incr fanout_over
  }
}
set expected_pins [expr {[dict size $scan_cells] + [llength [lmap inst [$block getInsts] {expr {[string match *_scan_mux [$inst getName]] ? 1 : [continue]}}]]}]
check scan/enable_tree [expr {$reached == $expected_pins && $fanout_over == 0}] \
  "$reached of $expected_pins enable pins, $fanout_over nets over $SCAN_ENABLE_FANOUT loads"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
