# PLATFORM
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
set DESIGN_NAME ragwort_dbp
set THREADS [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set LAYOUT_DIR [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set REPORT_DIR $LAYOUT_DIR/reports
set NETLIST [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ragwort_dbp.v"}]
set TIMING_MODES {func shift}
set SDC_FILES [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : [lsort [glob -nocomplain constraints/*.sdc]]}]

set VT_TAGS {R L SL}
set TECH_LEF $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEFS {}
foreach tag $VT_TAGS {
  lappend SC_LEFS $PLATFORM_DIR/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set MACRO_CELLS {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}

# The macros have a typical view alone, read at both corners, so every
# figure that rests on their arcs is an estimate.
set CORNERS {slow fast}
set CORNER_TAGS {slow SS fast FF}
foreach {corner tag} $CORNER_TAGS {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    lappend files $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach cell $MACRO_CELLS {
    lappend files $PLATFORM_DIR/lib/NLDM/$cell.lib
  }
  dict set LIB_FILES $corner $files
}
set SET_RC_TCL $PLATFORM_DIR/setRC.tcl
set MAKE_TRACKS_TCL $PLATFORM_DIR/openRoad/make_tracks.tcl

set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set HOLD_CELLS {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# FLOORPLAN
set PLACE_SITE asap7sc7p5t
set CORE_UTILIZATION 0.52              ;# cells and macros over the core, before scan
# The outline was sized at RTL freeze from CORE_UTILIZATION of the measured
# cell and macro area, and stays fixed when the netlist changes.
set CORE_WIDTH 111.726
set CORE_HEIGHT 179.280
set CORE_ASPECT_RATIO 1.6              ;# height over width
set CORE_MARGIN 6.48                   ;# die edge to core, on the row and M4 track grids
set MACRO_HALO_X 1.08
set MACRO_HALO_Y 0.54
set MACRO_STACK_GAP 0.48               ;# between stacked macros, for the pins at their edges
set CHANNEL_MIN 14.04                  ;# narrower row pieces beside a macro lose their taps
set TAP_CELL TAPCELL_ASAP7_75t_R
set TAP_DISTANCE 24

set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PIN_LAYERS_HORIZONTAL {M4 M6}
set PIN_LAYERS_VERTICAL {M5 M7}
set MESH_PIN_LAYER M6
set MESH_PIN_TRACKS 2                  ;# M6 tracks per mesh pin beside the macro column
set PIN_ORDER_DIR views                 ;# committed pin order of the west and south edges

# POWER GRID
set RAIL_WIDTH 0.018
set M5_STRAP {width 0.216 spacing 0.072 pitch 2.7 offset 0.3}
set M6_STRAP {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set M7_STRAP {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
set M8_STRAP {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set M9_STRAP {width 2.0 spacing 1.0 pitch 6.0 offset 1.0}
set CUT_PITCH_M6_M7 0.078
set CUT_PITCH_M8_M9 0.114
set M8_RESISTANCE 8.4e-3
set M9_RESISTANCE 8.9e-3

# BUMPS
set BUMP_PITCH 50.0
set BUMP_ORIGIN {12.5 20.0}            ;# a VDD site, from the die origin
set BUMP_PAD 16.0

# PLACEMENT
set PORT_BUFFER_CELL BUFx4_ASAP7_75t_R
set ROUTING_ADJUSTMENT 0.25
set PLACE_DENSITY 0.60
set PLACE_SEED 1

# DETAILED PLACEMENT
set SETUP_REPAIR_MARGIN 50             ;# ps kept for the tree and the routes

# CLOCK TREE
set CLOCK_WIRE_LAYER M5
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40
set CTS_MAX_SLEW 60                    ;# ps at SS, the typical corner's limit
set CTS_MAX_SKEW 50                    ;# ps, under the 80 ps cap with room for routing
set CLOCK_ALIGN_BUFFER BUFx4_ASAP7_75t_L
set CLOCK_ALIGN_TOLERANCE 10           ;# ps
set CLOCK_ALIGN_MAX 16
set MACRO_CLOCK_LEAD 30                ;# ps, SRAM clock pins ahead of their registers
# Hold is repaired to this margin once the tree stands, with placement wires.
# Routed wires move hold by a few ps either way, and the later stages repair
# only to a small margin, since each extra ps there costs delay cells on
# hundreds of SRAM inputs that already meet their 50 ps hold.
set HOLD_REPAIR_MARGIN 15              ;# ps, besides the 8 ps of hold uncertainty
set HOLD_ROUTE_MARGIN 5                ;# ps, global-route wires
# The ECO stage times extracted wires, which gave the same fast-corner hold as
# sign-off to 0.1 ps. Its new cells are routed after the repair, which took up
# to 3 ps back in trial runs.
set HOLD_ECO_MARGIN 10                 ;# ps

# ROUTING
set ROUTE_SETUP_MARGIN 20              ;# ps

# FINISH
set FILL_CELLS {}
foreach tag $VT_TAGS {
  lappend FILL_CELLS FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# SCAN
set SCAN_CHAINS 16
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_MUX_CELL AO22x1_ASAP7_75t_R
set SCAN_INVERTER_CELL INVx3_ASAP7_75t_R
set SCAN_BUFFER_CELL BUFx4_ASAP7_75t_R
set SCAN_ENABLE_FANOUT 24
set SCAN_TRUNK_CELL BUFx12f_ASAP7_75t_R
set SCAN_TRUNK_FANOUT 8
set SCAN_SWAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set SCAN_MUXED {DFFASRHQNx1}           ;# no scan twin with an asynchronous clear
