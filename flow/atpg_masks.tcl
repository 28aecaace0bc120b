# LIBRARIES AND NETLIST
foreach lib $::env(MASKS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(MASKS_NETLIST)
link_design ragwort_dbp

# CONSTRAINTS OF THE CAPTURE MODE
read_sdc $::env(MASKS_SDC)

# Launch-on-capture patterns pulse one clock at its period, so only paths that the capture
# mode times from that clock to that clock may be strobed. A false or multicycle setup path
# inside one clock would need a mask of its own, and none is expected.
write_sdc -no_timestamp $::env(MASKS_OUT).sdc
set written [open $::env(MASKS_OUT).sdc]
set sdc_text [read $written]
close $written
file delete $::env(MASKS_OUT).sdc
foreach line [split $sdc_text "\n"] {
  if {[regexp {^set_multicycle_path} $line] || ([regexp {^set_false_path} $line] && ![regexp {\-hold} $line])} {
    error "capture mode has an exception that the masks do not handle: $line"
  }
}

# REGISTER DOMAINS
set domain [dict create]
foreach clock {clk reg_clk tck} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
puts "masks: [dict size $domain] registers in the three domains"

# CROSSING ENDPOINTS
# An endpoint whose data input is reached from a register of another clock is a crossing,
# which the capture mode bounds by a maximum delay rather than by the period.
set out [open $::env(MASKS_OUT) w]
set masked 0
dict for {name clock} $domain {
  set cell [get_cells $name]
  set reasons {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] || [regexp {/(CLK|clk|rclk|wclk|SE|SI|RESETN|SETN)$} [get_full_name $pin]]} {
      continue
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[get_property $start is_port]} {
        continue
      }
      set start_cell [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $domain $start_cell] && [dict get $domain $start_cell] ne $clock} {
        lappend reasons "crossing_from_[dict get $domain $start_cell]"
      }
    }
  }
  if {[llength $reasons]} {
    puts $out "$name\t$clock\t[lindex [lsort -unique $reasons] 0]"
    incr masked
  }
}
close $out
puts "masks: $masked endpoints masked for launch-on-capture patterns"
