source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer settings} {
  dict with settings {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# CORE GRID
# M5 runs over the macros as over the logic, so the macro grids below need
# only their vias to the M4 pins. The block pins are the M9 straps, which
# the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
straps core M5 $M5_STRAP
straps core M6 $M6_STRAP
straps core M7 $M7_STRAP
straps core M8 $M8_STRAP
straps core M9 $M9_STRAP

# The default cut arrays break V6 and V8 spacing in the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $CUT_PITCH_M6_M7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $CUT_PITCH_M8_M9

# MACRO GRIDS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $MACRO_CELLS \
  -halo [list $MACRO_HALO_X $MACRO_HALO_Y $MACRO_HALO_X $MACRO_HALO_Y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
