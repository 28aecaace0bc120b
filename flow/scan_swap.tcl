source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Rebuilds an instance on another master under the same name, keeping the
# nets of the pins that both masters have.
proc rebuild {inst master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# FLOP SWAP
# The kit has no scan flop with Q, so a flop with Q stops the flow here
# rather than being inverted behind the synthesis' back.
set cells [$block getInsts]
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx\d_} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}

set swapped [dict create]
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    continue
  }
  if {[dict exists $SCAN_SWAP $base]} {
    set twin [dict get $SCAN_SWAP $base]$suffix
    rebuild $inst $twin
    dict incr swapped "$base -> [dict get $SCAN_SWAP $base]"
  }
}

# SCAN MUXES
# A flop with an asynchronous clear keeps its master and gets a mux ahead
# of D: Y = D & !SE | SI & SE. The stitch joins SE, its inverse and SI.
set mux_master [$db findMaster $SCAN_MUX_CELL]
set muxed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7} $master_name -> base] || [lsearch -exact $SCAN_MUXED $base] < 0} {
    continue
  }
  set d_pin [$inst findITerm D]
  set d_net [$d_pin getNet]
  set name [$inst getName]
  set mux [odb::dbInst_create $block $mux_master "${name}_scan_mux"]
  set mux_net [odb::dbNet_create $block "${name}_scan_d"]
  $d_pin disconnect
  $d_pin connect $mux_net
  [$mux findITerm Y] connect $mux_net
  [$mux findITerm A1] connect $d_net
  incr muxed
}

dict for {pair count} $swapped {
  puts "scan swap: $pair $count"
}
puts "scan swap: $muxed flops with asynchronous clear behind a scan mux"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QN} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left flops without a scan twin are left"
}

save_stage scan_swap
