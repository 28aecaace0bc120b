source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
set routed [expr {$stage in {route filled final}}]
set ::clock_tree_built [expr {$stage in {cts route filled final}}]
open_stage $stage

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
if {$routed} {
  set_extraction_rules_file $PLATFORM_DIR/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
  estimate_parasitics -placement
}

set summary [open $REPORT_DIR/$stage.rpt w]
proc figure {name value} {
  puts $::summary "$name $value"
}
proc in_ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# TIMING
# Setup is read at the slow corner and hold at both. A lockup latch that
# borrows time reads zero slack, so each clock's worst end is given too.
foreach group {clk reg_clk tck asynchronous} {
  foreach end [find_timing_paths -path_delay max -path_group $group -group_path_count 1 -corner slow] {
    figure setup_wns_${group}_ns "[in_ns [$end slack]] [get_full_name [$end pin]]"
  }
}
figure setup_tns_ns [in_ns [sta::total_negative_slack_cmd max]]
foreach corner $CORNERS {
  set worst [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
    [find_timing_paths -path_delay min -group_path_count 1 -corner $corner]] 0]
  figure hold_wns_${corner}_ns "[in_ns [$worst slack]] [get_full_name [$worst pin]]"
}

set paths $REPORT_DIR/${stage}_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths

# The known hard paths, each by where it starts or ends.
set classes {
  "address match"         {list -from [get_pins -quiet u_match.*probe_addr*/CLK]}
  "counter loop"          {list -from [get_pins -quiet u_predictor.*/CLK] -to [get_pins -quiet u_predictor.*/D]}
  "line data in"          {list -from [get_ports dl_data*]}
  "data macros to flit"   {list -from [get_pins -quiet u_sram_dat*/clk] -to [get_pins -quiet u_mesh_tx.*/D]}
  "flit out"              {list -to [get_ports mesh_flit*]}
  "macro inputs"          {list -to [get_pins -quiet *u_macro/*_in*]}
}
foreach {title selection} $classes {
  set file [open $paths a]
  puts $file "\n# [string toupper $title]"
  close $file
  report_checks -path_delay max -corner slow {*}[eval $selection] -digits 1 -fields {fanout} -group_path_count 3 >> $paths
  foreach end [find_timing_paths -path_delay max -corner slow {*}[eval $selection] -group_path_count 1] {
    figure "setup_[string map {{ } _} $title]_ns" [in_ns [$end slack]]
  }
}

# CLOCKS
# Latency at every register and macro clock pin of clk, late and at the
# slow corner, with the spread between them.
if {$::clock_tree_built} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    # the spare flops' clocks are tied low
    if {[regexp {^SDF} $ref] && ![string match spare_* [get_full_name [get_cells -of_objects $pin]]]
        && [lindex [clock_of [[ord::get_db_block] findITerm [get_full_name $pin]] 0] 0] eq "clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  foreach macro [macro_instances] {
    foreach name {clk rclk wclk} {
      set pin [get_pins -quiet [$macro getName]/$name]
      if {$pin ne ""} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  figure clk_latency_ps [format "%.1f to %.1f" [lindex $arrivals 0] [lindex $arrivals end]]
  figure clk_skew_ps [format %.1f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  report_clock_skew >> $paths
}

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
figure cells $cells
figure cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# CONGESTION
if {!$routed} {
  global_route -congestion_report_file $REPORT_DIR/${stage}_congestion.rpt -allow_congestion
  set file [open $REPORT_DIR/${stage}_congestion.rpt]
  figure overflowing_gcell_edges [regexp -all -line {^violation type} [read $file]]
  close $file
}

close $summary
