# Grid definitions of the top: core, SRAMs and tiles. The grid stage
# sources this file with top_grid_edge_pairs 0, and the placement stage,
# once the cells are placed, with 1, which adds the band-edge pairs (see
# "BAND-EDGE PAIRS").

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

# BAND-EDGE PAIRS
# The channels' M5 straps end at the last row under each SRAM halo, and the
# pairs inside the SRAMs lie beyond the core grid, so the port-strip rows at
# the top of the south channel drew their current along 18.6 um of M5 from
# the pair below: 2.70% on VDD and 2.97% on VSS (whole sign-off run 3, run
# top_aspect G4). One more pair stands over the last rows outside each band
# edge, where the channel's M5 straps of both nets reach. Drawn at the grid
# stage, the pairs moved the placement to a worse draw (run top_grid H1:
# 100 tracks of overflow at global route, against 8), so they are drawn
# after placement and before the first route.
if {$top_grid_edge_pairs} {
  set m6_edge_gap 0.376            ;# from the halo's row edge to the nearer strap's edge
  set edge_south [expr {$band_south - $top_sram_halo - $m6_edge_gap - 1.5 * $m6_width - $m6_spacing}]
  set edge_north [expr {$band_north + $top_sram_halo + $m6_edge_gap + 0.5 * $m6_width}]
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch [expr {$edge_north - $edge_south}] -offset $edge_south -number_of_straps 2
}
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

