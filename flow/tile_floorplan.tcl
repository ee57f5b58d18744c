set build build/ssd_tile

source flow/libraries.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $build/synth.v
link_design ssd_tile
source flow/scan_swap.tcl

# OUTLINE
# A square core that holds the synthesized cells at the planned utilization,
# with every flop counted as its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set synthesized_area 0.0
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + [master_area $master $dbu]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
  incr cells
}

foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_side [expr {sqrt($cell_area / $::env(TILE_UTILIZATION))}]
set rows [expr {int(ceil($core_side / $row_height))}]
set sites [expr {int(round($rows * $row_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margin is five rows wide on every side, so that M5 pins at the die
# edge clear the M5 straps, which end at the core.
set margin [expr {5 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.rpt w]
puts $report "cells        $cells"
puts $report "flops        $flops"
puts $report "cell area    [format %.1f $synthesized_area] um2 synthesized, [format %.1f $cell_area] um2 with scan flops"
puts $report "core         [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows of $sites sites"
puts $report "die          [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "utilization  [format %.1f [expr {100 * $cell_area / $core_width / $core_height}]] %"
close $report

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "swapped $swapped flops for their scan twins"

# PINS
source flow/tile_pins.tcl

# TAPS
# ASAP7 wants a tap within 30 um of every cell along both of its wells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $build/floorplan.odb
write_def $build/floorplan.def
