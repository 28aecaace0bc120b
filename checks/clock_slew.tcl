# CLOCK PATH LIMITS
# The timer keeps no readable copy of a clock's slew limit, so each set_max_transition
# call of the constraints is noted on its way through, with the clocks that it names.
set clock_limits {}
rename ::set_max_transition ::checks_set_max_transition
proc ::set_max_transition {args} {
  set flags {}
  set words {}
  foreach word $args {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  if {"-data_path" ni $flags && [llength $words] >= 2} {
    set value [lindex $words 0]
    set edges [expr {"-rise" in $flags ? "rise" : ("-fall" in $flags ? "fall" : "rise fall")}]
    foreach object [lrange $words 1 end] {
      foreach item $object {
        if {![catch {get_property $item period}]} {
          foreach edge $edges {
            lappend ::clock_limits [list [get_full_name $item] $edge $value]
          }
        }
      }
    }
  }
  uplevel 1 [list ::checks_set_max_transition {*}$args]
}

source [file join [file dirname [info script]] load_layout.tcl]

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

# CLOCK TREE PINS
# Every leaf pin in the network of some clock: tree buffers and inverters, clock gates and
# muxes on both sides, and the clock pins of registers and macros.
set out [open $::env(CHECK_OUT) w]
foreach limit $clock_limits {
  lassign $limit clock edge value
  puts $out [format "LIMIT\t%s\t%s\t%.3f" $clock $edge [expr {$value}]]
}
set count 0
foreach pin [get_pins -hierarchical *] {
  set clocks [names [get_property $pin clocks]]
  if {[llength $clocks] == 0} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set rise [expr {[get_property $pin slew_max_rise] / $picosecond}]
  set fall [expr {[get_property $pin slew_max_fall] / $picosecond}]
  puts $out [format "PIN\t%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $cell \
    [get_property $pin lib_pin_name] [join $clocks ,] $rise $fall]
  incr count
}
puts $out END
close $out
puts "CHECK $count clock tree pins"
