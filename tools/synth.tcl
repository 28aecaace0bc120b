lassign $argv out_dir threads
set sources [lrange $argv 2 end]
file mkdir $out_dir/reports

# LIBRARIES
# LVT comes first, so the flops and clock buffers are LVT, then RVT for the rest. No SLVT
# yet. The macros come last because the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
}
foreach macro {fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# CELLS
# The fractional drives crowd the pins, as in the kit's own flow. Scan flops, clock gates
# and latches are placed later by name. DFFHQx4 and DFFLQx4 have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4*}

# RULES
# Registers keep their names and polarity for the equivalence checks and the scan swap,
# and equal registers stay apart, such as the copies of the check-port registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Units stay grouped for the reports, with logic optimised across their borders.
set_keep_hierarchy -all -across

# Buffer trees on wide fan-outs are built here, so that the paths reported below are
# those of a buffered netlist.
set_layout_estimate -figures {pin_trees 4}

# DESIGN
read_rtl -top ragwort_dbp $sources
read_sdc -read_dir /opt/signoff constraints/ragwort_dbp.sdc

# A clock gate that is always enabled would otherwise go.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_check_types > $out_dir/reports/electrical.txt

# Cells, registers, area and the worst setup path, by unit. Buffers outside every unit
# count as top.
foreach cell [get_cells *] {
  set unit top
  regexp {^(u_\w+)/} [get_full_name $cell] -> unit
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set registers($unit) 0
    set area($unit) 0.0
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
  if {[string match *DFF* [get_property $cell ref_name]]} {
    incr registers($unit)
  }
}

set paths [open $out_dir/reports/paths_by_unit.txt w]
set table [open $out_dir/reports/units.txt w]
puts $table [format "%-14s %8s %10s %10s %10s" unit cells registers area_um2 slack_ps]
foreach unit [lsort [array names cells]] {
  set slack -
  if {$unit ne "top"} {
    report_checks -to [get_cells -hierarchical $unit/*] -path_count 1 > $out_dir/reports/path.tmp
    set file [open $out_dir/reports/path.tmp]
    set text [read $file]
    close $file
    puts $paths "=== $unit\n$text"
    regexp {slack (-?[0-9.]+)} $text -> slack
  }
  puts $table [format "%-14s %8d %10d %10.1f %10s" $unit $cells($unit) $registers($unit) $area($unit) $slack]
}
close $table
close $paths
file delete $out_dir/reports/path.tmp

write_netlist -flat -paths $out_dir/ragwort_dbp.v
write_register_record -flat $out_dir/reports/registers.tsv
