source flow/top_libraries.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M9. M5 straps come every 5.4 um, so
# that every 6 um pin channel holds a VDD and a VSS strap for its rows. M6
# straps are sparse, since M6 is the only east-west layer over the SRAM
# band. M8 and M9 carry power alone, and the M9 straps are the block's
# supply pins.
#
# Inside the band the SRAMs and pin channels draw their current down the
# M8-M7-M6 via stacks alone, and dropped up to 2.4% with M6 and M7 straps
# every 21.6 um (whole sign-off run 2, run top_route F). M7, the least used
# signal layer, now has a strap every 10.8 um, twice the stacks. M6 straps
# come in VDD and VSS pairs, one pair just inside each SRAM's south and north
# edges and three between: with one even pitch for the whole die, the
# SRAMs' M5 straps ran 18.6 um past the last M6 strap of their net at the
# band's south edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $top_sram_cell} {
    set band_south [expr {double([[$inst getBBox] yMin]) / $dbu}]
    set band_north [expr {double([[$inst getBBox] yMax]) / $dbu}]
    break
  }
}
set m6_width 0.288
set m6_inset 0.2                   ;# centre of the first strap inside the SRAM's edge
set m6_spacing 0.45                ;# between the straps of a pair
set m6_pitch [expr {floor(($band_north - $band_south - 2 * $m6_inset - 2 * $m6_width - $m6_spacing) / 4 * 100) / 100}]
set m6_offset [expr {fmod($band_south + $m6_inset, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch -offset $m6_offset -spacing $m6_spacing
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of V6, V7 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# The macro's supply pins run east and west on M4 across its whole width.
define_pdn_grid -macro -cells $top_sram_cell -name sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILES
# The tile's supply pins are its M6 straps. The top's M7 straps cross them.
define_pdn_grid -macro -cells $top_tile_cell -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

write_db $build/pdn.odb
write_def $build/pdn.def
