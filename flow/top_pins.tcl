# PIN SIDES
# Stream ports, clock and reset on the south edge, APB and scan on the west.
# The result stream stands in the southern central gap, where the drain is.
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

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set result_ports [port_names {res_*}]
set south_ports [port_names $top_south_ports]
set south_ports [lmap name $south_ports {expr {$name in $result_ports ? [continue] : $name}}]
set west_ports [port_names $top_west_ports]

set_io_pin_constraint -pin_names $result_ports \
  -region bottom:[expr {double($gap_west) / $dbu}]-[expr {double($gap_east) / $dbu}]
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# APB and scan ports face the APB registers at the west end of the south row.
set apb_box [lindex [[$block findRegion apb] getBoundaries] 0]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {double([$apb_box yMin]) / $dbu}]-[expr {double([$apb_box yMax]) / $dbu}]

place_pins -hor_layers [lindex $top_pin_layers 0] -ver_layers [lindex $top_pin_layers 1] \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
