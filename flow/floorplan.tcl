source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries
read_verilog $NETLIST
link_design $DESIGN_NAME
read_constraints

set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set sites [expr {round($CORE_WIDTH / $site_width)}]
set core_width [expr {$sites * $site_width}]
# Eight rows make 2.16 um, a multiple of the M4 pitch, which keeps the
# north edge on the macro grid below.
set rows [expr {8 * round($CORE_HEIGHT / $row_height / 8)}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width - $CORE_WIDTH) > 1e-6 || abs($core_height - $CORE_HEIGHT) > 1e-6} {
  error "outline $CORE_WIDTH x $CORE_HEIGHT um is off the site and row grids"
}

set core_x0 $CORE_MARGIN
set core_y0 $CORE_MARGIN
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $CORE_MARGIN}]
set die_height [expr {$core_y1 + $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $MAKE_TRACKS_TCL

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# MACRO GRID
# Macro pins are M4 rectangles centred 0.060 um above a multiple of
# 0.048 um, and the M4 tracks lie at 0.012 + n*0.048 um, so a macro whose
# origin is on the 0.048 um grid has every pin on a track. The core edges
# are on that grid too, so macros stand flush with them. Stacked macros
# stand MACRO_STACK_GAP apart, since a pin at the end of one edge cannot be
# reached against the next macro's obstruction.
proc on_track {y direction} {
  set steps [expr {$y / 0.048}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * 0.048}]]
}

proc find_macro {pattern} {
  set found [macro_instances $pattern]
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# DEMOTE COLUMN
# Data macros and header stand flush with the east edge, pins facing west to
# the port register and the flit register. The flit leaves over them on M6.
set dat0 [find_macro u_sram_dat0*]
set dat1 [find_macro u_sram_dat1*]
set hdr [find_macro u_sram_hdr*]
lassign [size_of $dat0] data_width data_height
lassign [size_of $hdr] header_width header_height

set data_x [format %.3f [expr {$core_x1 - $data_width}]]
set dat0_y $core_y0
set dat1_y [format %.3f [expr {$dat0_y + $data_height + $MACRO_STACK_GAP}]]
set hdr_y [format %.3f [expr {$dat1_y + $data_height + $MACRO_STACK_GAP}]]
put_macro $dat0 $data_x $dat0_y R0
put_macro $dat1 $data_x $dat1_y R0
put_macro $hdr [format %.3f [expr {$core_x1 - $header_width}]] $hdr_y R0
set column_top [expr {$hdr_y + $header_height}]

# PREDICTOR TABLES
# Flush with the west edge and stacked down from the north edge, pins
# facing east to the event port and the row registers. The event and check
# pins beside them reach the logic over the tables on M5 and M6.
set table_top $core_y1
foreach name {u_sram_tbl0* u_sram_tbl1* u_sram_tbl2*} {
  set table [find_macro $name]
  lassign [size_of $table] table_width table_height
  set table_y [on_track [expr {$table_top - $table_height}] -1]
  put_macro $table $core_x0 $table_y MY
  set table_top [expr {$table_y - $MACRO_STACK_GAP}]
}
set tables_east [expr {$core_x0 + $table_width}]

# SAMPLER PAIR
# North edge, as far east as one channel from the demote column allows, so
# that no vertical strap carries all four 64x256. The wider channel to its
# west holds the predictor and the sampler logic, at both macros' pins.
set smp0 [find_macro u_sram_smp0*]
set smp1 [find_macro u_sram_smp1*]
lassign [size_of $smp0] sampler_width sampler_height
set sampler_x [format %.3f [expr {$data_x - $CHANNEL_MIN - $sampler_width}]]
set smp1_y [on_track [expr {$core_y1 - $sampler_height}] -1]
set smp0_y [format %.3f [expr {$smp1_y - $sampler_height - $MACRO_STACK_GAP}]]
put_macro $smp0 $sampler_x $smp0_y R0
put_macro $smp1 $sampler_x $smp1_y R0
if {$sampler_x - $tables_east < $CHANNEL_MIN} {
  error [format "the channel between tables and sampler is %.2f um, under %.2f um" \
    [expr {$sampler_x - $tables_east}] $CHANNEL_MIN]
}

# KEEP-OUTS
# M4 is closed over every macro but the strip along its pin edge, west
# for R0 and east for the mirrored tables.
set m4 [[ord::get_db_tech] findLayer M4]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {$x1 - [dbu 0.2]}]
  } else {
    set x0 [expr {$x0 + [dbu 0.2]}]
  }
  odb::dbObstruction_create $block $m4 $x0 [$box yMin] $x1 [$box yMax]
}

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO_X -halo_width_y $MACRO_HALO_Y

# EAST PINS
# Each flit bit faces the macro that feeds it, on M6 tracks clear of the M6
# straps, so the flit crosses the column in straight lines.
set m6_pitch 0.064
set m6_offset 0.016
proc strap_free {y} {
  dict with ::M6_STRAP {
    set phase [expr {fmod($y - $::core_y0 - $offset, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    set band [expr {2 * $width + $spacing}]
    return [expr {$phase > $band + 0.1 && $phase < $pitch - 0.1}]
  }
}

proc place_east_pins {ports y_begin y_end} {
  set y [expr {$::m6_offset + $::m6_pitch * ceil(($y_begin - $::m6_offset) / $::m6_pitch)}]
  foreach port $ports {
    while {![strap_free $y]} {
      set y [expr {$y + $::m6_pitch}]
    }
    if {$y > $y_end} {
      error "no room for $port below $y_end um"
    }
    place_pin -pin_name $port -layer $::MESH_PIN_LAYER -location [list $::die_width $y] -force_to_die_boundary
    set y [expr {$y + $::MESH_PIN_TRACKS * $::m6_pitch}]
  }
}

proc bus_bits {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

place_east_pins [bus_bits mesh_flit 64 319] $dat0_y [expr {$dat0_y + $data_height}]
place_east_pins [bus_bits mesh_flit 320 575] $dat1_y [expr {$dat1_y + $data_height}]
place_east_pins [concat [bus_bits mesh_flit 0 63] mesh_valid mesh_credit] $hdr_y $column_top

# SOUTH PINS
# Scan ports pair up under the sixteen chain stripes.
set stripe [expr {$core_width / $SCAN_CHAINS}]
for {set i 0} {$i < $SCAN_CHAINS} {incr i} {
  set x [expr {$core_x0 + ($i + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list [expr {$x - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list [expr {$x + 0.48}] 0] -force_to_die_boundary
}

# WEST AND SOUTH PINS
# Once the pin order is handed over, each pin stands where its file puts it,
# so that the order holds when the netlist changes. Before that the placer
# chooses within the regions below.
set order_files [lmap edge {west south} {file join $PIN_ORDER_DIR ragwort_dbp.$edge.pins}]
if {[file exists [lindex $order_files 0]] && [file exists [lindex $order_files 1]]} {
  foreach order_file $order_files {
    set stream [open $order_file]
    foreach line [split [read $stream] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      lassign $line port layer offset
      set location [expr {[string match *south* $order_file] ? [list $offset 0] : [list 0 $offset]}]
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
    close $stream
  }
  foreach bterm [$block getBTerms] {
    if {![[$bterm getNet] isSpecial] && [llength [$bterm getBPins]] == 0} {
      error "[$bterm getName] is in no pin order file"
    }
  }
} else {
  set south_ports [get_ports {reg_* tck tms tdi tdo trst_n test_mode scan_en}]
  set_io_pin_constraint -pin_names $south_ports -region bottom:*

  # The clock enters at the middle of the west edge, inside the band of the
  # line data, with the event and check ports north of it.
  set middle [expr {$die_height / 2}]
  place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$middle - 1.2}]] -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports dl_*] \
    -region left:[expr {0.25 * $die_height}]-[expr {0.75 * $die_height}]
  set_io_pin_constraint -pin_names [get_ports {ev_* chk_*}] \
    -region left:[expr {0.76 * $die_height}]-[expr {$die_height - 2.0}]

  place_pins -hor_layers $PIN_LAYERS_HORIZONTAL -ver_layers $PIN_LAYERS_VERTICAL \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $REPORT_DIR/outline.rpt w]
puts $report [format "core_width_um %.3f\ncore_height_um %.3f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $core_width $core_height $die_width $die_height]
puts $report [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization_pct %.1f" $cell_area $macro_area $utilization]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
close $report
