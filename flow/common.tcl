source [file join [file dirname [info script]] settings.tcl]

set_thread_count $THREADS
file mkdir $LAYOUT_DIR $REPORT_DIR

# Tool-specific lines (effort, options) come from the make include, so the
# stage scripts keep to the common command set.
if {[info exists ::env(LAYOUT_TOOL_SETUP)] && $::env(LAYOUT_TOOL_SETUP) ne ""} {
  eval $::env(LAYOUT_TOOL_SETUP)
}

proc read_libraries {} {
  define_corners {*}$::CORNERS
  foreach corner $::CORNERS {
    foreach lib [dict get $::LIB_FILES $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::TECH_LEF
  foreach lef $::SC_LEFS {
    read_lef $lef
  }
  foreach cell $::MACRO_CELLS {
    read_lef $::PLATFORM_DIR/lef/$cell.lef
  }
}

# The first mode times the scenes of the corners. Every other mode gets
# its own scene at each corner, so repair sees, for one, the hold checks
# that shift puts between clocks that mission mode holds apart.
proc read_constraints {} {
  foreach mode $::TIMING_MODES {
    set ::constraint_mode $mode
    foreach sdc $::SDC_FILES {
      read_sdc -mode $mode $sdc
    }
  }
  set scenes [lmap scene [get_scenes] {get_full_name $scene}]
  foreach mode [lrange $::TIMING_MODES 1 end] {
    foreach corner $::CORNERS {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::LIB_FILES $corner]
      }
    }
  }
  set_mode [lindex $::TIMING_MODES 0]
  source $::SET_RC_TCL
  set_layer_rc -layer M8 -resistance $::M8_RESISTANCE -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance $::M9_RESISTANCE -capacitance 1.47e-1
  set_dont_use $::DONT_USE_CELLS
}

# The kit's delay cells serve hold repair alone: elsewhere repair would
# take them for buffers.
# Options of the hold repair that only the make include's tool knows, such as one that
# keeps no slack in hand beyond the margin, come from the tool setup lines.
if {![info exists ::hold_repair_options]} {
  set ::hold_repair_options {}
}

proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::HOLD_REPAIR_MARGIN
  }
  unset_dont_use $::HOLD_CELLS
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::HOLD_CELLS
}

proc open_stage {stage} {
  read_libraries
  read_db $::LAYOUT_DIR/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::LAYOUT_DIR/$stage.odb
  write_def $::LAYOUT_DIR/$stage.def
  write_verilog $::LAYOUT_DIR/$stage.v
}

proc macro_instances {{pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# CLOCK DOMAINS
# A domain is the clock port that a flop traces back to through buffers,
# inverters and clock gates, with the edge that it captures on.
proc clock_of {iterm falling} {
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock of [[$iterm getInst] getName] has no driver"
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [list [$driver getName] [expr {$falling ? "fall" : "rise"}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^ICG} { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB|CKBUF)} { set net [[$inst findITerm A] getNet] }
      {^(INV|CKINV)} { set net [[$inst findITerm A] getNet]; set falling [expr {!$falling}] }
      default { error "clock of [[$iterm getInst] getName] passes $master" }
    }
  }
}

# SYNCHRONIZER FIRST STAGES
# A flop named meta inside a synchronizer, or one whose D comes, through
# buffers and inverters, from a flop of another domain. Takes and returns
# flop names, with a dict of each flop's domain.
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc synchronizer_first_stages {domain_of} {
  set block [ord::get_db_block]
  set found {}
  dict for {name domain} $domain_of {
    set from [source_flop [[$block findInst $name] findITerm D]]
    if {[regexp {(^|[./])meta(\$|_reg|\[|$)} $name]
        || ($from ne "" && [dict exists $domain_of $from] && [dict get $domain_of $from] ne $domain)} {
      lappend found $name
    }
  }
  return $found
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# Where a port's buffer goes: beside its pin, just inside the core.
proc port_site {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 0.3])}]
  return [list $x $y]
}
