suppress_msg 1212

# INPUTS
# One corner and one mode a session. An empty CHECK_TOP_SPEF means that the
# top is placed but not routed.
source [file join [file dirname [info script]] sta_checks.tcl]
require_inputs {CHECK_CORNER CHECK_MODE CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TILE_SPEF SRAM_LIB} {}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set libraries [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB)]
set sdc constraints/capella_ssd.$mode.sdc
set top_spef [expr {[info exists ::env(CHECK_TOP_SPEF)] ? $::env(CHECK_TOP_SPEF) : ""}]
set routed [expr {$top_spef ne ""}]
require_inputs {} [concat $libraries $sdc $::env(CHECK_TOP_NETLIST) $::env(CHECK_TILE_NETLIST) \
  $::env(CHECK_TILE_SPEF) $top_spef]

puts "corner $corner, mode $mode"
puts "top netlist      $::env(CHECK_TOP_NETLIST)"
puts "tile netlist     $::env(CHECK_TILE_NETLIST), u_tile0 to u_tile7"
puts "tile parasitics  $::env(CHECK_TILE_SPEF)"
if {$routed} {
  puts "top parasitics   $top_spef"
} else {
  puts "top parasitics   none: the top is placed, not routed"
}
puts "constraints      $sdc"

# HIERARCHICAL DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_whole capella_ssd

set tiles {}
for {set index 0} {$index < 8} {incr index} {
  set tile [get_cells -quiet u_tile$index]
  if {$tile eq "" || [get_property $tile ref_name] ne "ssd_tile" || ![get_property $tile is_hierarchical]} {
    error "u_tile$index is missing or not linked to the tile netlist"
  }
  lappend tiles $tile
}

# CLOCKS AND CONSTRAINTS
# Before the top is routed it has no clock tree, so every clock stays ideal,
# the tiles' own trees included. Paths between leaf and tile registers are
# then timed as the plan aligns them, with each tile clock pin driven early
# by the tile's insertion delay, and paths inside a tile lose their skew.
set ::clock_tree_built $routed
read_sdc $sdc

# PARASITICS
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}
if {$routed} {
  read_spef $top_spef
  require_parasitics [lmap tile $tiles {get_full_name $tile}]
}

# SLACK
puts ""
puts [format "%-6s %-6s %10s %10s %10s %10s" corner mode "setup ps" "setup tns" "hold ps" "hold tns"]
set figures {}
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $side path"
  }
  lappend figures [get_property [lindex $paths 0] slack] [total_negative_slack -$side]
}
puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f" $corner $mode {*}$figures]

# CLOCK INSERTION DELAY AND SKEW
# In the functional mode, for the registers on clk: the top's own, the
# tiles', and all of them. Each register takes the midpoint of its early
# and late arrival, so the derates do not show as skew.
if {$mode eq "func" && $routed} {
  set groups [dict create top {} tiles {} all {}]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock clk] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set arrival [expr {($early + $late) / 2}]
    dict lappend groups [expr {[string match u_tile* [get_full_name $pin]] ? "tiles" : "top"}] $arrival
    dict lappend groups all $arrival
  }
  puts ""
  puts [format "%-6s %-12s %9s %9s %9s %9s %9s" corner "clk at" registers "min ps" "mean ps" "max ps" "skew ps"]
  foreach group {top tiles all} {
    set arrivals [dict get $groups $group]
    if {![llength $arrivals]} {
      error "no register of the $group is clocked by clk"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%-6s %-12s %9d %9.1f %9.1f %9.1f %9.1f" $corner "clock $group" [llength $arrivals] \
      $low $mean $high [expr {$high - $low}]]
  }
}

foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -format end -digits 1
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {!$routed} {
  puts "FAIL flat timing: the top has no parasitics yet, so these figures are not a sign-off result"
  exit 1
}
lassign $figures setup setup_total hold hold_total
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing: negative slack"
  exit 1
}
puts "PASS flat timing"
