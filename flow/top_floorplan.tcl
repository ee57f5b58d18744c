source flow/top_libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PLATFORM_DIR)/lef/$top_sram_cell.lef
read_lef $::env(TILE_LEF)
read_verilog $build/synth.v
link_design capella_ssd
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc size_of {name} {
  set master [$::db findMaster $name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The edge that holds every signal pin of a block.
proc pin_edge {master} {
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[lindex $xs end] < $width / 10} { return west }
  if {[lindex $xs 0] > $width * 9 / 10} { return east }
  if {[lindex $ys end] < $height / 10} { return south }
  if {[lindex $ys 0] > $height * 9 / 10} { return north }
  error "[$master getName] has signal pins on more than one edge"
}

# The orientation that turns a block's pin edge to the given side.
proc facing {master side} {
  set native [pin_edge $master]
  if {$native eq $side} {
    return R0
  }
  switch "$native $side" {
    "west east" - "east west" { return MY }
    "south north" - "north south" { return MX }
  }
  error "[$master getName] has its pins on the $native edge and cannot face $side by a flip"
}

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "swapped $swapped flops for their scan twins"

# CELL AREA
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}
lassign [size_of BUFx2_ASAP7_75t_L] buffer_width buffer_height
set hold_area [expr {$top_hold_buffers * $buffer_width * $buffer_height}]
lassign [size_of $top_tile_cell] tile_width tile_height
lassign [size_of $top_sram_cell] sram_width sram_height
set placed_area [expr {8 * $tile_width * $tile_height + $cell_area + $hold_area}]

# OUTLINE SIZE
# The core holds the cells and tiles at the planned utilization, besides
# the SRAMs with their halos and the keep-out. The outline is landscape at
# top_aspect: the height in whole rows from the aspect, and the width the
# least on the site grid that gives the core its area.
set halo $top_sram_halo
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sram_blocked [expr {12 * ($sram_width * $sram_height + $halo * $sram_height + 2 * $halo * ($sram_width + $halo))}]
set keepout_area [expr {$top_keepout_size * $top_keepout_size}]
set core_area [expr {$placed_area / $top_utilization + $sram_blocked + $keepout_area}]
set height [snap_up [expr {sqrt($core_area / $top_aspect)}] $row_height]
set width [snap_up [expr {$core_area / $height}] $site_width]

# WIDTH
# The SRAM band spans the width: six pairs, each two macros around a pin
# channel with a halo on their backs, and the root column between the B
# pairs, which takes all the width that the pairs leave.
set pair_width [expr {2 * $sram_width + $top_pin_channel + 2 * $halo}]
set band_width [expr {6 * $pair_width + $top_root_width}]
if {$band_width > $width + 1e-6} {
  error "the band needs [format %.3f $band_width] um, the outline gives [format %.3f $width] um"
}
set root_width [expr {$width - 6 * $pair_width}]

# HEIGHT
# The tile rows stand on the north and south edges, and the two band
# channels share what is left. Both carry each leaf's nets out to both of
# its tiles, and the south one also the write data and the port registers,
# so it takes the larger share.
set band_height [expr {$sram_height + 2 * $halo}]
set height_target [expr {$core_area / $width}]
set height_stack [expr {2 * $tile_height + $band_height + 2 * $top_band_channel}]
if {$height_stack > $height + 1e-6} {
  error "the stack of tile rows, band and channels needs [format %.3f $height_stack] um, the outline gives [format %.3f $height] um"
}
set channel_spare [expr {$height - 2 * $tile_height - $band_height - 2 * $top_band_channel}]
set south_channel [expr {$top_band_channel + $top_south_channel_share * $channel_spare}]
set south_channel [expr {floor($south_channel / $row_height + 1e-6) * $row_height}]
set north_channel [expr {$height - 2 * $tile_height - $band_height - $south_channel}]
set utilization [expr {$placed_area / ($width * $height - $sram_blocked - $keepout_area)}]

# OUTLINE
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SRAM BAND
# West to east: C, X, B, root, B, X, C. The west macro of each pair is
# mirrored, so that both face their pins into the channel between them.
set band_y [expr {$tile_height + $south_channel + $halo}]
set pair_x [dict create]
set x $halo
foreach kind $top_band_order {
  if {$kind eq "root"} {
    set root_x [expr {$x - $halo}]
    set x [expr {$root_x + $root_width + $halo}]
    continue
  }
  dict lappend pair_x $kind $x
  set x [expr {$x + $pair_width}]
}

set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $top_sram_cell} {
    continue
  }
  if {![regexp {sram_(cw|ce|x|b)([0-3])} [$inst getName] -> kind number]} {
    error "[$inst getName] has no place in the band"
  }
  # b0, b1, x0, x1 are west pairs and b2, b3, x2, x3 east; C pairs are named by side.
  set pair [expr {$kind in {cw ce} ? 0 : $number / 2}]
  set west [expr {$number % 2 == 0}]
  set x [lindex [dict get $pair_x $kind] $pair]
  if {!$west} {
    set x [expr {$x + $sram_width + $top_pin_channel}]
  }
  set side [expr {$west ? "east" : "west"}]
  place_macro -macro_name [$inst getName] -location [list $x $band_y] \
    -orientation [facing $master $side]
  $inst setPlacementStatus FIRM
  lappend srams [list $inst $side]
}
if {[llength $srams] != 12} {
  error "found [llength $srams] SRAMs, the band holds 12"
}

# TILES
# Tiles 0 and 1 lie north of the band's west half, 2 and 3 south of it, and
# 4 to 7 likewise in the east half. North tiles are mirrored to face the band.
# Each pair stands at its end of the die, so that the central gaps take all
# the width that the pairs leave: the southern one holds prescale and the
# stream ports, the northern one the keep-out and the row exponent store.
set grid [expr {double([[[$db getTech] findLayer M5] getPitch]) / $dbu}]
set west_outer 0.0
set east_outer [expr {floor(($width - $tile_width) / $grid + 1e-6) * $grid}]
# Tiles go on the M5 track grid of their pins. The inner tile of each pair
# is snapped towards its partner, so that no plain channel grows past
# top_tile_channel.
set column_x [list $west_outer \
  [expr {floor(($west_outer + $tile_width + $top_tile_channel) / $grid + 1e-6) * $grid}] \
  [expr {ceil(($east_outer - $tile_width - $top_tile_channel) / $grid - 1e-6) * $grid}] \
  $east_outer]
set central_gap [expr {[lindex $column_x 2] - [lindex $column_x 1] - $tile_width}]
if {$central_gap < $top_central_gap} {
  error "central gap of [format %.2f $central_gap] um, the floorplan needs $top_central_gap"
}

set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $top_tile_cell} {
    continue
  }
  if {![regexp {tile([0-7])$} [$inst getName] -> number]} {
    error "[$inst getName] has no tile slot"
  }
  set north [expr {$number % 4 < 2}]
  set x [lindex $column_x [expr {($number / 4) * 2 + $number % 2}]]
  set y [expr {$north ? $height - $tile_height : 0.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [facing $master [expr {$north ? "south" : "north"}]]
  $inst setPlacementStatus FIRM
  lappend tiles $inst
}
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tiles, the floorplan holds 8"
}

# KEEP-OUT
# Centred on the north edge: no cells, and no wires on M1 to M7. Above the
# rails the routing blockages reach top_keepout_guard further, because the
# grid ends its straps with a via enclosure past the blockage edge.
set keepout [list [expr {($width - $top_keepout_size) / 2}] [expr {$height - $top_keepout_size}] \
  [expr {($width + $top_keepout_size) / 2}] $height]
lassign $keepout x1 y1 x2 y2
create_blockage -region $keepout
foreach layer $top_keepout_layers {
  set guard [expr {$layer in {M1 M2} ? 0 : $top_keepout_guard}]
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [um [expr {$x1 - $guard}]] [um [expr {$y1 - $guard}]] [um [expr {$x2 + $guard}]] [um $y2]
}

# ROWS
# Rows stop at the SRAM halos, the tile halos and top_keepout_row_guard short
# of the keep-out, since a cell against it has its pins under the routing
# blockages above M2 and left a short on M2 that rerouting did not open
# (run top_route, C). A row piece
# narrower than top_row_min_width (beside the keep-out) is dropped, since no
# strap would reach its rails. On an SRAM's pin side the rows stop a small
# gap short of it, because rails that end within a site of the macro's
# obstruction break the spacing rule on M1 and M2.
set row_guard [um $top_keepout_row_guard]
set blocked [list [list [expr {[um $x1] - $row_guard}] [expr {[um $y1] - $row_guard}] \
  [expr {[um $x2] + $row_guard}] [um $y2]]]
set sram_halo [um $halo]
set pin_gap [um $top_sram_pin_gap]
foreach sram $srams {
  lassign $sram inst side
  set box [$inst getBBox]
  set left [expr {$side eq "west" ? $pin_gap : $sram_halo}]
  set right [expr {$side eq "east" ? $pin_gap : $sram_halo}]
  lappend blocked [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $sram_halo}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $sram_halo}]]
}
set tile_halo [um $top_tile_halo]
foreach inst $tiles {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - $tile_halo}] [expr {[$box yMin] - $tile_halo}] \
    [expr {[$box xMax] + $tile_halo}] [expr {[$box yMax] + $tile_halo}]]
}

# TILE ROW POCKETS
# The plain channels between the tiles of a pair and the slivers at the row
# ends open only towards the band channel, and M7 alone crosses the tiles, so
# logic there would have to route around the tiles. They get no rows.
foreach row {north south} {
  set members [lsort -integer -index 0 [lmap inst $tiles {
    set box [$inst getBBox]
    if {([$box yMin] > [um $band_y]) != ($row eq "north")} {
      continue
    }
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }]]
  lassign [lindex $members 0] x_first - y1 y2
  set edges [list [list 0 $x_first]]
  foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
    set gap [list [lindex $left 1] [lindex $right 0]]
    if {[lindex $gap 1] - [lindex $gap 0] < [um $top_central_gap]} {
      lappend edges $gap
    }
  }
  lappend edges [list [lindex $members end 1] [um $width]]
  foreach edge $edges {
    lassign $edge gx1 gx2
    if {$gx2 > $gx1} {
      lappend blocked [list $gx1 $y1 $gx2 $y2]
    }
  }
}

# APB
# The APB registers stand at the west end of the south band channel, beside
# their ports.
set apb_box [list 0 [expr {[um $tile_height] + $tile_halo}] [um $top_apb_width] [expr {[um $band_y] - [um $halo]}]]
set apb_region [odb::dbRegion_create $block apb]
$apb_region setRegionType INCLUSIVE
odb::dbBox_create $apb_region {*}$apb_box
set apb_group [odb::dbGroup_create $apb_region apb]
foreach inst [$block getInsts] {
  if {[regexp {^u_apb[./]} [$inst getName]]} {
    $apb_group addInst $inst
  }
}

set site_step [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach rect $blocked {
    lassign $rect bx1 by1 bx2 by2
    if {$by2 <= [$box yMin] || $by1 >= [$box yMax]} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px1 px2
      if {$bx2 <= $px1 || $bx1 >= $px2} {
        lappend cut $piece
        continue
      }
      if {$bx1 > $px1} { lappend cut [list $px1 $bx1] }
      if {$bx2 < $px2} { lappend cut [list $bx2 $px2] }
    }
    set pieces $cut
  }

  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px1 px2
    set px1 [expr {(($px1 + $site_step - 1) / $site_step) * $site_step}]
    set count [expr {($px2 - $px1) / $site_step}]
    if {$count * $site_step < [um $top_row_min_width]} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $px1 $y $orient HORIZONTAL $count $site_step
    incr index
  }
}

# PINS
source flow/top_pins.tcl

# TAPS
# ASAP7 wants a tap within 30 um of every cell along both of its wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

# REPORT
set report [open $build/reports/floorplan.rpt w]
puts $report "cells             $cells, [format %.0f $cell_area] um2 with scan flops"
puts $report "hold buffers      $top_hold_buffers, [format %.0f $hold_area] um2"
puts $report "tile              [format %.3f $tile_width] x [format %.3f $tile_height] um"
puts $report "placed area       [format %.0f $placed_area] um2"
puts $report "band width        [format %.3f $band_width] um, root [format %.3f $root_width] um"
puts $report "SRAMs and halos   [format %.0f $sram_blocked] um2"
puts $report "height at target  [format %.3f $height_target] um"
puts $report "height of stack   [format %.3f $height_stack] um"
puts $report "outline           [format %.3f $width] x [format %.3f $height] um, aspect [format %.3f [expr {$width / $height}]]"
puts $report "band channels     [format %.3f $south_channel] um south, [format %.3f $north_channel] um north"
puts $report "central gaps      [format %.3f $central_gap] um"
puts $report "utilization       [format %.1f [expr {100 * $utilization}]] %"
foreach inst [concat [lmap sram $srams {lindex $sram 0}] $tiles] {
  set box [$inst getBBox]
  puts $report [format "%-22s %9.3f %9.3f  %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
