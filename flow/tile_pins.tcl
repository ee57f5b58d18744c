# PIN ORDER
# Every signal pin sits on the north edge, on M5, where the tile faces the
# SRAM band (north tiles are mirrored at the top). Element l of the B, C, X
# and result buses belongs to lane l, so the four buses are cut into
# lanes and each lane's bits stand together: lanes 0 to 3 to the west,
# lanes 4 to 7 to the east, and the control pins with the clock between
# them.
set block [ord::get_db_block]
set element_bits 16
set lane_buses {bx_b cl_data bx_x dr_data}

set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
    set bus $name
    set index 0
  }
  dict lappend buses $bus [list $index $name]
}

proc bus_pins {buses bus {low 0} {high 1000000}} {
  set pins {}
  foreach bit [lsort -integer -index 0 [dict get $buses $bus]] {
    lassign $bit index name
    if {$index >= $low && $index <= $high} {
      lappend pins $name
    }
  }
  return $pins
}

set lanes [expr {[llength [dict get $buses bx_b]] / $element_bits}]
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach bus $lane_buses {
    set low [expr {$lane * $element_bits}]
    lappend pins {*}[bus_pins $buses $bus $low [expr {$low + $element_bits - 1}]]
  }
  lappend lane_pins $pins
}

set control_pins {}
foreach bus [lsort [dict keys $buses]] {
  if {$bus ni $lane_buses && $bus ne "clk"} {
    lappend control_pins {*}[bus_pins $buses $bus]
  }
}
set middle [expr {[llength $control_pins] / 2}]
set control_pins [linsert $control_pins $middle clk]

set order [concat {*}[lrange $lane_pins 0 [expr {$lanes / 2 - 1}]] \
                  $control_pins \
                  {*}[lrange $lane_pins [expr {$lanes / 2}] end]]
set signals 0
dict for {bus bits} $buses {
  incr signals [llength $bits]
}
set placed [llength [lsort -unique $order]]
if {$placed != $signals || [llength $order] != $signals} {
  error "pin order has $placed distinct pins of $signals"
}

# EVEN SPREAD ON THE NORTH EDGE
# Pins keep the core margin clear at both corners.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set north [expr {double([$die yMax]) / $dbu}]
set step [expr {($east - $west) / ($placed - 1)}]

set x $west
foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list $x $north] -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts "placed $placed pins on the north edge, [format %.3f $step] um apart"
