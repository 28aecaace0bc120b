set out [open $::env(CHECK_OUT) w]

proc record {args} {
  puts $::out [join $args " "]
  flush $::out
}

# Each port's worst setup and hold slack, from an input or to an output,
# in picoseconds. A port whose paths are all bounded by set_max_delay gets
# bounded, and one with no timed path none.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
      set worst none
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        if {[$path is_path_delay]} {
          if {$worst eq "none"} {
            set worst bounded
          }
          continue
        }
        set slack [format %.2f [expr {[$path slack] / 1e-12}]]
        if {![string is double $worst] || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures $worst
    }
    record SLACK $name {*}$figures
  }
}

# CONSTRAINTS
# The block's own constraints in mission mode, without port drivers and
# loads, as the views are written. Port delays are read without a reference
# pin on both sides, since the parent has no register to refer to, and the
# clocks are then propagated.
proc read_mission_constraints {} {
  set ::constraint_view 1
  set ::clock_tree_built 0
  set ::constraint_mode func
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}

if {$::env(CHECK_ROLE) eq "block"} {
  # BLOCK
  foreach lib $::env(CHECK_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design ragwort_dbp
  read_spef $::env(CHECK_SPEF)
  read_mission_constraints
  port_slacks
  record END
  close $out
  exit
}

# PARENT
# The abstract is read and recorded ahead of the Liberty, which would
# otherwise lend its pin directions to the LEF pins.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
set master [[ord::get_db] findMaster ragwort_dbp]
if {$master eq "NULL"} {
  error "the LEF has no macro ragwort_dbp"
}

# ABSTRACT
record SIZE [$master getWidth] [$master getHeight] [[ord::get_db_tech] getDbUnitsPerMicron]
foreach mterm [$master getMTerms] {
  record LEF_PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      record SHAPE [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach box [$master getObstructions] {
  record OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# TIMING MODEL
foreach lib $::env(CHECK_LIBERTY) {
  read_liberty $lib
}
set cells [get_lib_cells -quiet */ragwort_dbp]
if {[llength $cells] != 1} {
  error "[llength $cells] Liberty cells named ragwort_dbp"
}
foreach pin [get_lib_pins -quiet */ragwort_dbp/*] {
  record LIBERTY_PIN [get_name $pin] [get_property $pin direction]
}

# LINK
read_verilog $::env(CHECK_PARENT)
link_design ragwort_parent
foreach pin [get_pins u_dbp/*] {
  record INSTANCE_PIN [get_property $pin lib_pin_name] [get_property $pin direction]
}
if {$::env(CHECK_TIMING) eq "1"} {
  read_mission_constraints
  port_slacks
}
record END
close $out
