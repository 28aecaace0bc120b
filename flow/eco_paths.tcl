source [file join [file dirname [info script]] common.tcl]

# One corner a session, so no figure mixes the two.
set corner $::env(PATHS_CORNER)
set CORNERS [list $corner]
set TIMING_MODES {func capture bist}
set ::clock_tree_built 1
open_stage final
read_spef $LAYOUT_DIR/final.spef

proc in_ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst path of one kind in one mode, or a dash where the layout has none
proc worst {name mode delay args} {
  set scene [expr {$mode eq [lindex $::TIMING_MODES 0] ? $::corner : "${mode}_$::corner"}]
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -scene $scene]
  set best ""
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} {
      set best $path
    }
  }
  if {$best eq ""} {
    puts $::out "$name\t$mode\t$::corner\t$delay\t-\t-"
    return
  }
  set start [get_full_name [$best startpoint]]
  set end [get_full_name [$best pin]]
  puts $::out "$name\t$mode\t$::corner\t$delay\t[in_ps [$best slack]]\t$start -> $end"
}

set macro_reads [get_pins -quiet {u_sram_*.u_macro/rd_out* u_sram_*.u_macro/rdata_out*}]
set comparators [get_pins -quiet u_mbist.*.u_check*/D]
set input_registers {}
set file [open $::env(PATHS_INPUT_REGISTERS)]
foreach line [split [read $file] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend input_registers [lindex [split $line \t] 0]/SI
  }
}
close $file
set scan_ins [get_pins -quiet $input_registers]
set two_cycle [get_pins -quiet {eco_tp_u_sram_smp*_bypass_*/A2 eco_tp_u_sram_tbl*_bypass_*/A2}]
set one_cycle [get_pins -quiet {eco_tp_u_sram_dat*_bypass_*/A2 eco_tp_u_sram_hdr_bypass_*/A2}]
set new_cells [get_cells -quiet eco_tp_*]
set results [get_pins -quiet {u_mbist.u_*.done*/D u_mbist.u_*.pass*/D u_mbist.u_*.u_check.fail_addr*/D}]

set out [open $::env(PATHS_OUT) w]
puts $out "path\tmode\tcorner\tcheck\tslack_ps\tworst"
set delay [expr {$corner eq "slow" ? "max" : "min"}]
# Flop to flop, since a lockup latch that borrows time reads zero slack
set flop_clocks [all_registers -edge_triggered -clock_pins]
set flop_data [all_registers -edge_triggered -data_pins]
foreach mode {func capture bist} {
  set_mode $mode
  worst "register path" $mode $delay -from $flop_clocks -to $flop_data
}
set_mode func
worst "functional read" func $delay -from $macro_reads
set_mode bist
worst "bist read to comparators" bist $delay -from $macro_reads -to $comparators
set_mode capture
worst "input register scan-in" capture $delay -to $scan_ins
if {[llength $one_cycle]} {
  worst "bypass, one cycle" capture $delay -through $one_cycle
}
if {[llength $two_cycle]} {
  worst "bypass, two cycles" capture $delay -through $two_cycle
}
foreach mode {func bist} {
  set_mode $mode
  worst "bist results" $mode $delay -to $results
}
set_mode capture
if {[llength $new_cells]} {
  worst "new cells" capture $delay -through [get_pins -of_objects $new_cells -filter "direction == input"]
}
close $out
