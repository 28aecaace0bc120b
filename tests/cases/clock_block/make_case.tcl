# Writes bad_block.def from bad_block.v: run from this folder with the layout tool.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
read_verilog bad_block.v
link_design bad_block

initialize_floorplan -die_area {0 0 64.8 64.8} -core_area {5.4 5.4 59.4 59.4} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# The delay buffers run in a line across the core, and the far flop sits in the
# opposite corner from the clock pin, so the tree is long and unbalanced.
set block [ord::get_db_block]
proc put {name x y} {
  set instance [[ord::get_db_block] findInst $name]
  $instance setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $instance setPlacementStatus PLACED
}
for {set i 0} {$i < 16} {incr i} {
  put delay_$i [expr {5.4 + 3.24 * $i}] 29.7
}
put late_flop 56.16 29.7
put near_flop 5.4 5.4
put far_flop 54.0 56.7
put output_inverter 30.24 56.7
write_def bad_block.def

set text [read [set file [open bad_block.def]]]
close $file
set file [open bad_block.def w]
puts -nonewline $file "# Written by make_case.tcl from bad_block.v\n$text"
close $file
