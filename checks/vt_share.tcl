set slvt_cap_pct 25.0                   ;# most SLVT cells allowed, in percent

proc fail {reason} {
  puts "check-vt: FAIL ($reason)"
  exit 1
}

set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  fail "layout $layout is missing"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# CELLS
# Fill and decap cells (class CORE SPACER) carry no logic, and the kit also makes them in
# each Vt, so they are left out of both counts. Taps join the utilization only.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set unplaced 0
set cell_area 0.0
set slvt_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set kind [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$kind eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$kind eq "CORE_SPACER"} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {![$instance isPlaced]} {
    incr unplaced
  }
}
if {$cells == 0} {
  fail "no standard cell in $layout"
}
if {$unplaced > 0} {
  fail "$unplaced instances of $layout are not placed"
}

# SHARES
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
  fail "$layout has no core area"
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set utilization_pct [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "cells %d, SLVT %d (%.1f%% of cells, %.1f%% of their area)" \
  $cells $slvt $slvt_pct [expr {100.0 * $slvt_area / $cell_area}]]
puts [format "core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $tap_area $macro_area $utilization_pct]

set figures [format "SLVT %.1f%% of %d cells, cap %.0f%%; utilization %.1f%%" $slvt_pct $cells $slvt_cap_pct $utilization_pct]
if {$slvt_pct > $slvt_cap_pct} {
  fail $figures
}
puts "check-vt: PASS ($figures)"
