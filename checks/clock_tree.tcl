source [file join [file dirname [info script]] load_layout.tcl]

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

# TREE SENSE
# Whether the tree inverts between the clock port and a pin, found by walking back along
# the arcs that carry the clock. The walk is kept per net, since sinks share their leaves.
set sense_of_net [dict create]

proc inverted {pin clock} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] is on no net"
  }
  set key [get_full_name $net]
  if {[dict exists $::sense_of_net $key]} {
    return [dict get $::sense_of_net $key]
  }
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    dict set ::sense_of_net $key 0
    return 0
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "net $key of the $clock tree has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  set through {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[lsearch -exact [names [get_property $input clocks]] $clock] >= 0} {
      lappend through $input
    }
  }
  if {[llength $through] != 1} {
    error "[get_full_name $driver] takes $clock from [llength $through] inputs"
  }
  set senses {}
  foreach edge [get_timing_edges -from $through -to $driver] {
    lappend senses [get_property $edge sense]
  }
  switch -- [lsort -unique $senses] {
    positive_unate { set flips 0 }
    negative_unate { set flips 1 }
    default { error "[get_full_name $driver] passes $clock with the sense [lsort -unique $senses]" }
  }
  set result [expr {$flips ^ [inverted [lindex $through 0] $clock]}]
  dict set ::sense_of_net $key $result
  return $result
}

# ARRIVALS
# Each sink is timed at the transition that its own edge of the source clock brings, less
# the time of that edge. The late arrival serves both figures, so the skew is the spread
# of the sinks under one derate.
set out [open $::env(CHECK_OUT) w]
foreach clock [lsort [names [all_clocks]]] {
  set edge_time [dict create]
  foreach edge {rise fall} time [[get_clocks $clock] waveform] {
    dict set edge_time $edge [expr {[sta::time_sta_ui $time] / $picosecond}]
  }
  set sink_edges [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      dict set sink_edges [get_full_name $pin] [list $pin $edge]
    }
  }

  # A macro with several clock pins shows only one of them as a register clock, so every
  # clock pin of a macro that this clock reaches is added. The kit's memories capture on
  # the rising edge.
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$instance getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock] && [lsearch -exact [names [get_property $pin clocks]] $clock] >= 0
          && ![dict exists $sink_edges [get_full_name $pin]]} {
        dict set sink_edges [get_full_name $pin] [list $pin rise]
      }
    }
  }

  set sinks 0
  set macros 0
  set latest {}
  set earliest {}
  dict for {name sink} $sink_edges {
    lassign $sink pin edge
    set clocks [names [get_property $pin clocks]]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] is reached by the clocks $clocks"
    }
    set transition [expr {($edge eq "rise") ^ [inverted $pin $clock] ? "rise" : "fall"}]
    set arrival [get_property $pin arrival_max_$transition]
    if {abs($arrival) > 1e20} {
      error "[get_full_name $pin] has no $transition arrival of $clock"
    }
    set insertion [expr {$arrival / $picosecond - [dict get $edge_time $edge]}]
    incr sinks
    set instance [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$instance getMaster] isBlock]} {
      incr macros
    }
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
      set latest [list $insertion [get_full_name $pin]]
    }
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion [get_full_name $pin]]
    }
  }
  if {$sinks == 0} {
    puts $out [format "CLOCK %s sinks 0" $clock]
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts $out [format "CLOCK %s sinks %d macros %d insertion_ps %.1f earliest_ps %.1f skew_ps %.1f latest_pin %s earliest_pin %s" \
    $clock $sinks $macros [lindex $latest 0] [lindex $earliest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
}
puts $out END
close $out
