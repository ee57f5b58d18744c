suppress_msg 1212

# ONE CORNER A SESSION
source [file join [file dirname [info script]] sta_checks.tcl]
require_inputs {CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_CORNER} {}
set corner $::env(CHECK_CORNER)
set libraries $::env([string toupper $corner]_LIBS)
require_inputs {} [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $libraries]

foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_whole ssd_tile
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
require_parasitics
if {![get_property [get_clocks clk] is_propagated]} {
  error "clk is not propagated"
}

# INSERTION DELAY AND SKEW
# Each register takes the midpoint of its early and late arrival, so the
# derates do not show as skew. Arrivals count from the clock source, through
# the driving cell that the SDC sets on clk.
set pins [all_registers -clock_pins -edge_triggered -rise_clock clk]
if {![llength $pins]} {
  error "no register is clocked by clk"
}
set low Inf
set high -Inf
set total 0.0
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  set arrival [expr {($early + $late) / 2}]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
  set total [expr {$total + $arrival}]
}

puts "netlist     $::env(CHECK_NETLIST)"
puts "parasitics  $::env(CHECK_SPEF)"
puts "constraints $::env(CHECK_SDC)"
puts [format "%-6s %9s %9s %9s %9s %9s" corner registers "min ps" "mean ps" "max ps" "skew ps"]
puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f" $corner [llength $pins] $low [expr {$total / [llength $pins]}] \
  $high [expr {$high - $low}]]
