# PIN SIDES
# Stream ports, clock and reset on the south edge, within the southern
# central gap where prescale and the drain stand. APB, scan_en and the scan
# ports of the west tiles and the top's own chains are on the west edge, and
# the scan ports of the east tiles on the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set gap_west [$die xMin]
set gap_east [$die xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $top_tile_cell && [$box yMin] < $middle} {
    if {[$box xMax] < $centre} {
      set gap_west [expr {max($gap_west, [$box xMax])}]
    } else {
      set gap_east [expr {min($gap_east, [$box xMin])}]
    }
  }
}

# The south pins keep two tile halos from the tiles: a pin within the halo
# left its wire on M4 too close to u_tile3's obstruction (run top_route, E).
set pin_margin [expr {round(2 * $top_tile_halo * $dbu)}]
set gap_west [expr {$gap_west + $pin_margin}]
set gap_east [expr {$gap_east - $pin_margin}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set south_ports [port_names $top_south_ports]
set east_ports {}
foreach chain $top_east_chains {
  lappend east_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_ports [lmap name [port_names $top_west_ports] {
  expr {$name in $east_ports ? [continue] : $name}
}]

set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {double($gap_west) / $dbu}]-[expr {double($gap_east) / $dbu}]

# APB and scan ports face the APB registers at the west end of the south
# band channel, and the east tiles' scan ports its east end.
set channel_bottom [$die yMin]
set channel_top [$die yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $top_tile_cell && [$box yMin] < $middle} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  }
  if {$master eq $top_sram_cell} {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
}
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {double($channel_bottom) / $dbu}]-[expr {double($channel_top) / $dbu}]
set_io_pin_constraint -pin_names $east_ports \
  -region right:[expr {double($channel_bottom) / $dbu}]-[expr {double($channel_top) / $dbu}]

place_pins -hor_layers [lindex $top_pin_layers 0] -ver_layers [lindex $top_pin_layers 1] \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
