# LIBRARIES AND NETLIST
foreach lib $::env(MASKS_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(MASKS_NETLIST)
link_design ragwort_dbp

# CONSTRAINTS OF THE CAPTURE MODE
read_sdc $::env(MASKS_SDC)

# CROSSING RULE
# masked keeps every endpoint that a register of another clock reaches out of the transition
# credit. held unmasks such an endpoint where its own-clock paths are timed at the period,
# because no pattern pulses two clocks and the other clock's registers last changed at the
# last shift pulse, so they hold through the capture.
set crossing_rule $::env(MASKS_CROSSING)
if {$crossing_rule ni {masked held}} {
  error "MASKS_CROSSING is '$crossing_rule', which is neither masked nor held"
}

# EXCEPTIONS
# Launch-on-capture patterns pulse one clock at its period, so only paths that the capture
# mode times from that clock to that clock may be strobed. The one exception kept is a
# two-cycle setup path named by -through pins alone (the bypass of a macro whose write and
# read do not fit in one cycle). The generator reads such a pin at a pulse only when its net
# held its value over the pulse before. Any other false or multicycle setup path is refused.
# Under held the rest must be bounds and hold false paths from one clock to another, or
# from ports, since an exception on a pin, cell or net would also retime that endpoint's
# own-clock paths.
write_sdc -no_timestamp $::env(MASKS_OUT).sdc
set written [open $::env(MASKS_OUT).sdc]
set sdc_text [read $written]
close $written
file delete $::env(MASKS_OUT).sdc

# names given to an option, or nothing where any of them is of another kind
proc option_names {targets option kind} {
  if {![dict exists $targets $option] || ![llength [dict get $targets $option]]} {
    return {}
  }
  set names {}
  foreach target [dict get $targets $option] {
    lassign $target target_kind name
    if {$target_kind ne $kind} {
      return {}
    }
    lappend names $name
  }
  return $names
}

set through_pins {}
set exception_classes [dict create]
foreach line [split [regsub -all {\\\n\s*} $sdc_text " "] "\n"] {
  set shown [string range $line 0 239]
  set command [lindex [regexp -inline {^\S+} $line] 0]
  if {$command ni {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}} {
    continue
  }

  if {$command eq "set_multicycle_path"} {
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
      dict lappend exception_classes "two-cycle setup paths through pins" "[llength $pins] pins"
    } else {
      dict lappend exception_classes "two-cycle hold paths through pins" "[llength $pins] pins"
    }
    continue
  }
  if {$crossing_rule eq "masked"} {
    if {$command eq "set_false_path" && ![regexp {\-hold} $line]} {
      error "capture mode has an exception that the masks do not handle: $shown"
    }
    continue
  }

  # option -> {kind name} of each object given to it
  set targets [dict create]
  set option ""
  foreach token [regexp -all -inline -- {get_[a-z]+ (?:\{[^\}]*\}|[^\]\s]+)|-[a-z_]+} $line] {
    if {[string index $token 0] eq "-"} {
      set option $token
      dict lappend targets $option
      continue
    }
    regexp {^get_([a-z]+) \{?([^\}]*)\}?$} $token match kind name
    dict lappend targets $option [list $kind $name]
  }
  dict for {option objects} $targets {
    foreach object $objects {
      if {[lindex $object 0] ni {pins cells nets}} {
        continue
      }
      if {[regexp {(^-|_)to$} $option]} {
        error "capture mode has an exception written to an endpoint, which would retime its own-clock paths: $shown"
      }
      error "capture mode has an exception written from or through a pin, cell or net, which would retime its own-clock paths: $shown"
    }
  }

  set options [lsort [dict keys $targets]]
  set from_clocks [option_names $targets -from clocks]
  set to_clocks [option_names $targets -to clocks]
  set from_ports [option_names $targets -from ports]
  set pairs {}
  foreach launch $from_clocks {
    foreach capture $to_clocks {
      lappend pairs "$launch>$capture"
    }
  }
  foreach clock $from_clocks {
    if {$clock in $to_clocks} {
      set pairs {}
    }
  }
  set class ""
  if {$command eq "set_max_delay" && $options eq {-from -ignore_clock_latency -to} && [llength $pairs]} {
    set class "bounded crossings"
  } elseif {$command eq "set_false_path" && $options eq {-from -hold -to} && [llength $pairs]} {
    set class "hold false paths between clocks"
  } elseif {$command eq "set_max_delay" && $options eq {-from -ignore_clock_latency} && [llength $from_ports]} {
    set class "max delays from ports"
    set pairs $from_ports
  } elseif {$command eq "set_false_path" && $options eq {-from -hold} && [llength $from_ports]} {
    set class "hold false paths from ports"
    set pairs $from_ports
  }
  if {$class eq ""} {
    error "capture mode has an exception that the masks do not handle: $shown"
  }
  dict lappend exception_classes $class {*}$pairs
}
set through_pins [lsort -unique $through_pins]
foreach name $through_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    error "the multicycle pin $name is not one input pin of the netlist"
  }
}
if {$crossing_rule eq "held"} {
  dict for {class items} $exception_classes {
    puts "masks: exceptions, $class: [join [lsort $items] {, }]"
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
set crossings [dict create]
set crossing_pairs {}
dict for {name clock} $domain {
  set cell [get_cells $name]
  set reasons {}
  set data_pins {}
  set own_start 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock] || [regexp {/(CLK|clk|rclk|wclk|SE|SI|RESETN|SETN)$} [get_full_name $pin]]} {
      continue
    }
    lappend data_pins $pin
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[get_property $start is_port]} {
        continue
      }
      set start_cell [get_full_name [get_cells -of_objects $start]]
      if {![dict exists $domain $start_cell]} {
        continue
      }
      if {[dict get $domain $start_cell] ne $clock} {
        lappend reasons "crossing_from_[dict get $domain $start_cell]"
        lappend crossing_pairs "[dict get $domain $start_cell]>$clock"
      } else {
        set own_start 1
      }
    }
  }
  if {[llength $reasons]} {
    dict set crossings $name [list $clock [lindex [lsort -unique $reasons] 0] $own_start $data_pins]
  }
}

# masked endpoints as "clock count (reason count, ...)"
proc by_clock_and_reason {entries} {
  set counts [dict create]
  dict for {name entry} $entries {
    dict incr counts [lindex $entry 0] 0
    dict incr counts "[lindex $entry 0] [lindex $entry 1]"
  }
  set groups {}
  foreach clock {clk reg_clk tck} {
    if {![dict exists $counts $clock]} {
      continue
    }
    set reasons {}
    set total 0
    dict for {key count} $counts {
      if {[lindex $key 0] eq $clock && [llength $key] == 2} {
        lappend reasons "[lindex $key 1] $count"
        incr total $count
      }
    }
    lappend groups "$clock $total ([join [lsort $reasons] {, }])"
  }
  if {![llength $groups]} {
    return none
  }
  return [join $groups {, }]
}
puts "masks: crossing endpoints: [by_clock_and_reason $crossings]"

# OWN-CLOCK TIMING
# Each crossing endpoint's worst path from its own clock must be a setup check of that clock
# within one period, with no bound or multicycle of its own. Exceptions were classified above,
# so any other own-clock path to it can differ only through a two-cycle pin, which the
# generator reads only where it held. An endpoint that no register of its clock reaches has
# nothing to launch.
set kept [dict create]
if {$crossing_rule eq "held"} {
  set unbounded {}
  foreach pair [lsort -unique $crossing_pairs] {
    if {![dict exists $exception_classes "bounded crossings"] || $pair ni [dict get $exception_classes "bounded crossings"]} {
      lappend unbounded $pair
    }
  }
  puts "masks: crossings in the netlist [join [lsort -unique $crossing_pairs] {, }], without a clock-to-clock bound: [expr {[llength $unbounded] ? [join $unbounded {, }] : "none"}]"
  set timed 0
  set unreached 0
  dict for {name entry} $crossings {
    lassign $entry clock reason own_start data_pins
    set failure ""
    set paths 0
    foreach pin $data_pins {
      foreach path [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max] {
        incr paths
        set target [$path target_clk]
        if {[$path is_path_delay]} {
          set failure own_clock_path_delay
        } elseif {![$path is_check] || [$path check_role] ne "setup" || [get_name $target] ne $clock} {
          set failure own_clock_not_setup
        } elseif {[$path target_clk_time] > [$target period] * 1.001} {
          set failure own_clock_multicycle
        }
      }
    }
    if {!$paths && $own_start} {
      set failure own_clock_untimed
    }
    if {$failure ne ""} {
      dict set kept $name [list $clock $failure]
      puts "masks: kept masked $name ($clock, $reason): $failure"
    } elseif {$paths} {
      incr timed
    } else {
      incr unreached
    }
  }
  puts "masks: unmasked $timed crossing endpoints timed from their own clock at its period, $unreached with no own-clock path"
  puts "masks: kept masked [dict size $kept] crossing endpoints: [by_clock_and_reason $kept]"
} else {
  dict for {name entry} $crossings {
    dict set kept $name [lrange $entry 0 1]
  }
}

# MASKS FILE
set out [open $::env(MASKS_OUT) w]
dict for {name entry} $kept {
  puts $out "$name\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach name $through_pins {
  puts $out "through\t$name"
}
close $out
puts "masks: [dict size $kept] endpoints masked for launch-on-capture patterns"
puts "masks: [llength $through_pins] two-cycle pins, read only where stable since the pulse before"
