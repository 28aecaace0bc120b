set block [ord::get_db_block]

# START CELLS
set start_places [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    error "spares: fill must come out before the spares are placed ([$inst getName])"
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    error "spares: [$inst getName] is not placed, so the free sites are not known"
  }
  dict set start_places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}

# LOGIC CELLS
# Clock-tree cells are those that drive a clock net, the clock gates among them.
set tree_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [[$iterm getInst] getName] 1
    }
  }
}
set logic_cells {}
set vt_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $tree_cells [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict incr vt_count [lindex [split [$master getName] _] end]
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $vt_count] 0]
puts "spares: [llength $logic_cells] logic cells, Vt counts $vt_count"

# MASTERS
# Each function takes the x1 drive, or the smallest whole drive that the kit has, in the Vt
# that most of the logic uses.
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] $master
  }
}
proc smallest_master {family vt} {
  set best ""
  dict for {name master} $::masters {
    if {[regexp "^${family}x(\\d+)_\\w+_${vt}\$" $name -> drive] && ($best eq "" || $drive < [lindex $best 0])} {
      set best [list $drive $master]
    }
  }
  if {$best eq ""} {
    error "spares: the kit has no $family cell in Vt $vt"
  }
  return [lindex $best 1]
}
proc tie_master {type vt} {
  dict for {name master} $::masters {
    if {[$master getType] eq $type && [string match *_$vt $name]} {
      return $master
    }
  }
  error "spares: the kit has no $type cell in Vt $vt"
}

# Every logic input takes the level that does not control its gate, so an ECO that uses part
# of a gate (a NAND2 as an inverter, an AOI22 as a NAND2) leaves the unused inputs on their
# tie net. The OAI22's B pair is high, which makes it a NOR2 of the A pair. The flop's clock,
# scan enable and inputs are low, so it never captures and its clock pin never toggles. The kit
# has no two-input mux, so an AO22 with the second inverter on its select stands in.
set SPARE_CELLS {
  inverter        INV   {A low}
  select_inverter INV   {A low}
  buffer          BUF   {A low}
  nand            NAND2 {A high B high}
  nor             NOR2  {A low B low}
  aoi             AOI22 {A1 low A2 low B1 low B2 low}
  oai             OAI22 {A1 low A2 low B1 high B2 high}
  xor             XOR2  {A low B low}
  mux             AO22  {A1 low A2 low B1 low B2 low}
  flop            SDFH  {CLK low D low SE low SI low}
}
set cluster_cells {}
foreach {role family levels} $SPARE_CELLS {
  set master [smallest_master $family $vt]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![dict exists $levels [$mterm getName]]} {
      error "spares: no level given for [$master getName]/[$mterm getName]"
    }
  }
  lappend cluster_cells [list $role $master $levels]
}
lappend cluster_cells [list tie_high [tie_master CORE_TIEHIGH $vt] {}] [list tie_low [tie_master CORE_TIELOW $vt] {}]

# COUNT
set SPARE_SHARE 0.02
set gates_per_cluster [expr {[llength $SPARE_CELLS] / 3}]
set cluster_budget [expr {round($SPARE_SHARE * [llength $logic_cells] / $gates_per_cluster)}]

# KEEP-OUTS
# Macro halos are closed, and so is every site under a vertical strap of the lowest strap
# layer, whose via stack down to the rails sits there at every row. Sites under the clock
# nets' pin access (wires and vias below the clock routing layers) stay free too, with a
# margin, so that the router has no spare pin to move a clock wire for.
set halo_x [dbu $MACRO_HALO_X]
set halo_y [dbu $MACRO_HALO_Y]
set keep_outs {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set halos $keep_outs

set strap_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getDY] < 10 * [$box getDX] || [$box getDY] < [dbu 10]} {
        continue
      }
      dict lappend strap_layers [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![dict size $strap_layers]} {
  error "spares: no vertical supply straps found"
}
set straps [dict get $strap_layers [lindex [lsort -integer [dict keys $strap_layers]] 0]]
lappend keep_outs {*}$straps

set clock_level [[[ord::get_db_tech] findLayer $MIN_CLK_ROUTING_LAYER] getRoutingLevel]
set margin [dbu 0.1]
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] < $clock_level} {
      lappend keep_outs [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
    }
  }
}

# FREE SITES
# Each row's free sites are kept as intervals of site indices.
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [llength $rows]
  lappend rows [list $x $y [$row getSpacing] [$row getSiteCount] [$row getOrient] [[$row getSite] getHeight]]
  dict lappend rows_at $y $index
}
set row_height [lindex $rows 0 5]
set first_row_y [tcl::mathfunc::min {*}[dict keys $rows_at]]

proc rows_near {y window} {
  set found {}
  set low [expr {int(floor(($y - $window - $::first_row_y) / double($::row_height)))}]
  set high [expr {int(ceil(($y + $window - $::first_row_y) / double($::row_height)))}]
  for {set step $low} {$step <= $high} {incr step} {
    set row_y [expr {$::first_row_y + $step * $::row_height}]
    if {[dict exists $::rows_at $row_y]} {
      lappend found {*}[dict get $::rows_at $row_y]
    }
  }
  return $found
}

set taken [dict create]
proc take {x0 y0 x1 y1} {
  set centre [expr {($y0 + $y1) / 2.0}]
  foreach index [rows_near $centre [expr {($y1 - $y0) / 2.0}]] {
    lassign [lindex $::rows $index] origin row_y step count - height
    if {$row_y >= $y1 || $row_y + $height <= $y0} {
      continue
    }
    set first [expr {max(0, ($x0 - $origin) / $step)}]
    set last [expr {min($count, ($x1 - $origin + $step - 1) / $step)}]
    if {$last > $first} {
      dict lappend ::taken $index [list $first $last]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $keep_outs {
  take {*}$box
}

set free [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  set count [lindex $rows $index 3]
  set intervals [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
  set open {}
  set next 0
  foreach interval $intervals {
    lassign $interval first last
    if {$first > $next} {
      lappend open [list $next $first]
    }
    set next [expr {max($next, $last)}]
  }
  if {$next < $count} {
    lappend open [list $next $count]
  }
  dict set free $index $open
}

# CLUSTER POINTS
# A square grid whose half diagonal is the reach covers the core. Points are then added at
# the logic cell farthest from any point until every cell is within the reach less a micron,
# since a cluster's cells land up to about a micron from its point. What the budget leaves
# goes to the centres of the grid's squares over the address match, the sampler and the
# predictor, those with the most of their cells first.
set SPARE_REACH 15.0
set DENSE_UNITS {u_match u_sampler u_predictor}
set reach [dbu $SPARE_REACH]
set core [$block getCoreArea]
set plan_reach [dbu [expr {$SPARE_REACH - 1.0}]]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($reach * sqrt(2))))}]
set grid_rows [expr {int(ceil($core_height / ($reach * sqrt(2))))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $grid_rows}]

proc in_halo {x y} {
  foreach halo $::halos {
    lassign $halo x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A point in a halo moves to the logic cell of its square nearest to it, and a square
# without logic cells has no point.
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set nearest ""
    foreach cell $logic_cells {
      lassign $cell - cell_x cell_y
      if {abs($cell_x - $x) <= $pitch_x / 2 && abs($cell_y - $y) <= $pitch_y / 2} {
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $cell_x $cell_y]
        }
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {[in_halo $x $y]} {
      lassign $nearest - x y
    }
    lappend points [list $x $y grid]
  }
}
set grid_points [llength $points]

proc nearest_distances {cells points {distances {}}} {
  if {![llength $distances]} {
    set distances [lrepeat [llength $cells] Inf]
  }
  set index 0
  foreach cell $cells best $distances {
    lassign $cell - x y
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lset distances $index $best
    incr index
  }
  return $distances
}

set distances [nearest_distances $logic_cells $points]
while {1} {
  set far [lindex [lsort -real -decreasing -indices $distances] 0]
  if {[lindex $distances $far] <= $plan_reach} {
    break
  }
  lassign [lindex $logic_cells $far] - x y
  lappend points [list $x $y reach]
  set distances [nearest_distances $logic_cells [list [lindex $points end]] $distances]
}
set reach_points [expr {[llength $points] - $grid_points}]

set candidates {}
for {set row 0} {$row < $grid_rows - 1} {incr row} {
  for {set column 0} {$column < $columns - 1} {incr column} {
    set x [expr {[$core xMin] + ($column + 1) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 1) * $pitch_y}]
    if {[in_halo $x $y]} {
      continue
    }
    set dense 0
    foreach cell $logic_cells {
      lassign $cell name cell_x cell_y
      if {abs($cell_x - $x) <= $pitch_x / 2 && abs($cell_y - $y) <= $pitch_y / 2
          && [lindex [split $name .] 0] in $DENSE_UNITS} {
        incr dense
      }
    }
    if {$dense > 0} {
      lappend candidates [list $x $y $dense]
    }
  }
}
set candidates [lsort -integer -decreasing -index 2 $candidates]
set extra [expr {max(0, $cluster_budget - [llength $points])}]
foreach candidate [lrange $candidates 0 [expr {$extra - 1}]] {
  lappend points [list {*}[lrange $candidate 0 1] unit]
}
set centre_points [expr {[llength $points] - $grid_points - $reach_points}]

# When the centres run out, the rest of the budget goes to the cell of those units that is
# farthest from any point.
set dense_cells [lmap cell $logic_cells {expr {[lindex [split [lindex $cell 0] .] 0] in $DENSE_UNITS ? $cell : [continue]}}]
set dense_distances [nearest_distances $dense_cells $points]
while {[llength $points] < $cluster_budget} {
  set far [lindex [lsort -real -decreasing -indices $dense_distances] 0]
  lassign [lindex $dense_cells $far] - x y
  lappend points [list $x $y unit]
  set dense_distances [nearest_distances $dense_cells [list [lindex $points end]] $dense_distances]
}
set far_points [expr {[llength $points] - $grid_points - $reach_points - $centre_points}]
puts [format "spares: grid of %d x %d at %.2f x %.2f um, %d grid points over logic, %d added for the reach, %d at square centres and %d at far cells of the dense units" \
  $columns $grid_rows [microns $pitch_x] [microns $pitch_y] $grid_points $reach_points $centre_points $far_points]

# PLACES
# A cluster whose point has too few free sites nearby moves to the nearest spot within 12 um
# that has room for it and half as much again, with a gap for its widest cell, or else to
# the roomiest spot within 6 um, so that its tie nets stay short. Each cell, widest first,
# then takes the free sites nearest that spot.
proc room {x y half_width half_height} {
  set sites 0
  set longest 0
  foreach index [rows_near $y $half_height] {
    lassign [lindex $::rows $index] origin - step
    foreach interval [dict get $::free $index] {
      lassign $interval first last
      set first [expr {max($first, int(ceil(($x - $half_width - $origin) / double($step))))}]
      set last [expr {min($last, int(floor(($x + $half_width - $origin) / double($step))))}]
      incr sites [expr {max(0, $last - $first)}]
      set longest [expr {max($longest, $last - $first)}]
    }
  }
  return [list $sites $longest]
}

proc roomy_spot {x y needed widest} {
  set offsets {}
  set step [dbu 0.54]
  set limit [dbu 12.0]
  for {set dx -$limit} {$dx <= $limit} {incr dx $step} {
    for {set dy -$limit} {$dy <= $limit} {incr dy $step} {
      if {hypot($dx, $dy) <= $limit} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
      }
    }
  }
  set best [list -1 $x $y]
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set spot [list [expr {$x + $dx}] [expr {$y + $dy}]]
    lassign [room {*}$spot [dbu 3.0] [dbu 1.5]] sites longest
    if {$sites >= $needed && $longest >= $widest} {
      return $spot
    }
    if {$distance <= [dbu 6.0] && $sites > [lindex $best 0]} {
      set best [list $sites {*}$spot]
    }
  }
  return [lrange $best 1 2]
}

proc find_site {width x y} {
  for {set window [dbu 3.0]} {$window <= [dbu 24.0]} {set window [expr {2 * $window}]} {
    set best ""
    foreach index [rows_near $y $window] {
      lassign [lindex $::rows $index] origin row_y step count orient height
      set dy [expr {$row_y + $height / 2.0 - $y}]
      set sites [expr {int(ceil(double($width) / $step))}]
      foreach interval [dict get $::free $index] {
        lassign $interval first last
        if {$last - $first < $sites} {
          continue
        }
        set site [expr {round(($x - $width / 2.0 - $origin) / double($step))}]
        set site [expr {min(max($site, $first), $last - $sites)}]
        set dx [expr {$origin + $site * $step + $width / 2.0 - $x}]
        if {abs($dx) > $window} {
          continue
        }
        set cost [expr {hypot($dx, $dy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $site $sites]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  error "spares: no free sites within 24 um of ([microns $x], [microns $y])"
}

proc use_sites {index site sites} {
  set open {}
  foreach interval [dict get $::free $index] {
    lassign $interval first last
    if {$site >= $first && $site + $sites <= $last} {
      if {$site > $first} {
        lappend open [list $first $site]
      }
      if {$site + $sites < $last} {
        lappend open [list [expr {$site + $sites}] $last]
      }
    } else {
      lappend open $interval
    }
  }
  dict set ::free $index $open
}

set by_width [lsort -decreasing -integer -index 0 [lmap cell $cluster_cells {list [[lindex $cell 1] getWidth] {*}$cell}]]
set cluster_sites 0
foreach cell $by_width {
  incr cluster_sites [expr {[lindex $cell 0] / [lindex $rows 0 2]}]
}
set widest [expr {[lindex $by_width 0 0] / [lindex $rows 0 2]}]

set power [lmap net [$block getNets] {expr {[$net getSigType] eq "POWER" ? $net : [continue]}}]
set ground [lmap net [$block getNets] {expr {[$net getSigType] eq "GROUND" ? $net : [continue]}}]
if {[llength $power] != 1 || [llength $ground] != 1} {
  error "spares: expected one power and one ground net"
}

# The spares are held FIRM and do-not-touch, so that later legalization and repair in the
# stage leave them where the distance figures were taken.
set spares {}
set clusters {}
set spread 0.0
set number 0
foreach point $points {
  lassign [roomy_spot {*}[lrange $point 0 1] [expr {3 * $cluster_sites / 2}] $widest] x y
  set prefix spare_$number
  set members {}
  foreach cell $by_width {
    lassign $cell width role master levels
    lassign [find_site $width $x $y] index site sites
    use_sites $index $site $sites
    lassign [lindex $rows $index] origin row_y step
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [lindex $rows $index 4]
    $inst setLocation [expr {$origin + $site * $step}] $row_y
    $inst setPlacementStatus FIRM
    dict set members $role [list $inst $levels]
  }

  # TIES
  set nets [dict create]
  foreach level {high low} {
    set net [odb::dbNet_create $block ${prefix}_$level]
    set tie [lindex [dict get $members tie_$level] 0]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set nets $level $net
  }
  dict for {role member} $members {
    lassign $member inst levels
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      switch [[$iterm getMTerm] getSigType] {
        POWER {
          $iterm connect [lindex $power 0]
          $iterm setSpecial
        }
        GROUND {
          $iterm connect [lindex $ground 0]
          $iterm setSpecial
        }
        default {
          if {[dict exists $levels $pin]} {
            $iterm connect [dict get $nets [dict get $levels $pin]]
          }
        }
      }
    }
    lappend spares $inst
  }
  foreach object [concat [dict values $nets] [lmap member [dict values $members] {lindex $member 0}]] {
    $object setDoNotTouch 1
  }

  set xs [lmap member [dict values $members] {set box [[lindex $member 0] getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0}}]
  set ys [lmap member [dict values $members] {set box [[lindex $member 0] getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0}}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach member_x $xs member_y $ys {
    set spread [expr {max($spread, hypot($member_x - $centre_x, $member_y - $centre_y))}]
  }
  lappend clusters [list $centre_x $centre_y $prefix [lindex $point 2]]
  incr number
}
check_placement -verbose
puts "spares: check_placement passed"

# START CELLS KEPT
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    error "spares: start cell $name was moved, resized or removed"
  }
}

# REACH
set distances [nearest_distances $logic_cells $clusters]
set order [lsort -real -decreasing -indices $distances]
set far [lindex $order 0]
set unit_far [dict create]
foreach index $order {
  set unit [lindex [split [lindex $logic_cells $index 0] .] 0]
  if {$unit in $DENSE_UNITS && ![dict exists $unit_far $unit]} {
    dict set unit_far $unit [format %.2f [microns [lindex $distances $index]]]
  }
}
set gates [expr {[llength $spares] - 2 * [llength $clusters]}]
puts [format "spares: %d clusters, %d spare gates (%.2f%% of %d logic cells) and %d tie cells" \
  [llength $clusters] $gates [expr {100.0 * $gates / [llength $logic_cells]}] [llength $logic_cells] [expr {2 * [llength $clusters]}]]
puts [format "spares: farthest logic cell %s at %.2f um from a cluster (reach %.1f um); in the dense units %s" \
  [lindex $logic_cells $far 0] [microns [lindex $distances $far]] $SPARE_REACH $unit_far]
puts [format "spares: every spare lies within %.2f um of its cluster's centre" [microns $spread]]
if {[lindex $distances $far] > $reach} {
  error "spares: [lindex $logic_cells $far 0] is beyond the reach of every cluster"
}

# LIST
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$REPORT_DIR/spare_cells.tsv"}]
set file [open $spare_list w]
puts $file "instance\tcell\tx\ty"
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $file [format "%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $file
puts "spares: [llength $spares] cells listed in $spare_list"
