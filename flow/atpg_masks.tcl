# LIBRARIES AND NETLIST
foreach lib $::env(MASKS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(MASKS_NETLIST)
link_design ragwort_dbp

# CONSTRAINTS OF THE CAPTURE MODE
read_sdc $::env(MASKS_SDC)

# EXCEPTIONS
# Launch-on-capture patterns pulse one clock at its period, so only paths that the capture
# mode times from that clock to that clock may be strobed. The one exception kept is a
# two-cycle setup path named by -through pins alone (the bypass of a macro whose write and
# read do not fit in one cycle). The generator reads such a pin at a pulse only when its net
# held its value over the pulse before. Any other false or multicycle setup path is refused.
write_sdc -no_timestamp $::env(MASKS_OUT).sdc
set written [open $::env(MASKS_OUT).sdc]
set sdc_text [read $written]
close $written
file delete $::env(MASKS_OUT).sdc

set through_pins {}
foreach line [split [regsub -all {\\\n\s*} $sdc_text " "] "\n"] {
  set shown [string range $line 0 239]
  if {[regexp {^set_false_path} $line] && ![regexp {\-hold} $line]} {
    error "capture mode has an exception that the masks do not handle: $shown"
  }
  if {![regexp {^set_multicycle_path} $line]} {
    continue
  }
  set bare [regsub -all {\{[^\}]*\}} $line "{}"]
  set options [lsort -unique [regexp -all -inline -- {-[a-z_]+} $bare]]
  set pins {}
  foreach {match name} [regexp -all -inline -- {get_pins \{([^\}]*)\}} $line] {
    lappend pins $name
  }
  set setup [expr {[lsearch $options -hold] < 0}]
  set multiplier [lindex [regexp -inline -- {(\d+)\s*$} $line] 1]
  set allowed [expr {[lsearch $options -through] >= 0 && [llength $pins] > 0
                     && ![regexp {get_(cells|nets|ports|clocks)} $line]
                     && (!$setup || $multiplier eq "2")}]
  foreach option $options {
    if {$option ni {-setup -hold -through}} {
      set allowed 0
    }
  }
  if {!$allowed} {
    error "capture mode has an exception that the masks do not handle: $shown"
  }
  if {$setup} {
    lappend through_pins {*}$pins
  }
}
set through_pins [lsort -unique $through_pins]
foreach name $through_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    error "the multicycle pin $name is not one input pin of the netlist"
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

# MULTICYCLE PINS
foreach name $through_pins {
  puts $out "through\t$name"
}
close $out
puts "masks: $masked endpoints masked for launch-on-capture patterns"
puts "masks: [llength $through_pins] two-cycle pins, read only where stable since the pulse before"
