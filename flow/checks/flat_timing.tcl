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
# The top's file goes first. Each tile's file, read by path, then adds its
# part of every net at the tile's pins to the net that the top's file began,
# joined at the pin. In the other order a timer may let the top's file
# replace the tile's part, which leaves a net out of a tile with no wire.
if {$routed} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# BOUNDARY NETS
# Each net at a tile pin has a part in the top's file and one in the tile's
# file for every tile pin on it. Their totals are compared with the wire
# capacitance that the timer gives the whole net, which tells the parts that
# it holds. Nothing is timed before this, because a timer may keep the
# wire that it reduced before the tiles' parts were added.
proc spef_lines {file pattern} {
  set channel [open $file]
  fconfigure $channel -translation lf
  set lines {}
  set rest ""
  while {![eof $channel]} {
    set chunk $rest[read $channel 16777216]
    set cut [string last \n $chunk]
    set rest [string range $chunk [expr {$cut + 1}] end]
    lappend lines {*}[regexp -all -inline -line $pattern [string range $chunk 0 $cut]]
  }
  close $channel
  lappend lines {*}[regexp -all -inline -line $pattern $rest]
  return $lines
}

# Returns the total capacitance in pF of the net on each instance pin that
# the file connects, for the instances given, keyed by pin path, with the
# net's own name or number under the key net,PIN.
proc spef_pin_parts {file instances} {
  set ids [dict create]
  set parts [dict create]
  set unit ""
  set net ""
  set pattern {^\*(?:C_UNIT|D_NET|I|P) .*$}
  if {[llength $instances]} {
    append pattern "|^\\*\[0-9\]+ (?:[join $instances |])\$"
  }
  foreach line [spef_lines $file $pattern] {
    if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale unit]} {
      if {$scale != 1 || $unit ne "PF"} {
        error "$file: capacitance unit $scale $unit, not 1 PF"
      }
    } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      if {![string is double -strict $total]} {
        error "$file: cannot read $line"
      }
    } elseif {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {$name in $instances} {
        dict set ids $id $name
      }
    } elseif {[regexp {^\*I \*?([^:\s]+):(\S+) } $line -> id pin]} {
      if {$net eq ""} {
        error "$file: connection outside a net: $line"
      }
      if {[dict exists $ids $id]} {
        set key [dict get $ids $id]/[string map {\\ {}} $pin]
        dict set parts $key $total
        dict set parts net,$key $net
      }
    } elseif {[regexp {^\*P (\S+) [IOB]} $line -> port]} {
      if {$net ne ""} {
        if {[string index $port 0] eq "*"} {
          error "$file: port names in the name map are not handled: $line"
        }
        set key [string map {\\ {}} $port]
        dict set parts $key $total
        dict set parts net,$key $net
      }
    } else {
      error "$file: cannot read $line"
    }
  }
  if {$unit eq ""} {
    error "$file has no capacitance unit"
  }
  if {[llength $instances] && [dict size $ids] != [llength $instances]} {
    error "$file names [dict size $ids] of the [llength $instances] instances $instances"
  }
  return $parts
}

# The subset of parts whose sum comes closest to the total, as the
# difference and the indices of its parts.
proc closest_sum {parts total} {
  set count [llength $parts]
  if {$count > 12} {
    error "a boundary net with $count parts"
  }
  set best {}
  for {set mask 0} {$mask < (1 << $count)} {incr mask} {
    set sum 0.0
    set members {}
    for {set bit 0} {$bit < $count} {incr bit} {
      if {$mask & (1 << $bit)} {
        set sum [expr {$sum + [lindex $parts $bit]}]
        lappend members $bit
      }
    }
    set error [expr {abs($sum - $total)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $members]
    }
  }
  return $best
}

if {$routed} {
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  set top_parts [spef_pin_parts $top_spef $tile_names]
  set tile_parts [spef_pin_parts $::env(CHECK_TILE_SPEF) {}]

  # Boundary nets as the timer sees them, with the tile pins on each.
  set nets [dict create]
  set unconnected 0
  foreach tile $tiles {
    foreach pin [get_pins [get_full_name $tile]/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        incr unconnected
        continue
      }
      dict lappend nets [get_full_name $net] $pin
    }
  }

  set scene [sta::cmd_scene]
  set counts [dict create]
  set unloaded {}
  set short {}
  set one_sided {}
  set unjoined 0
  set empty {}
  set unmatched {}
  set missing {}
  foreach name [lsort [dict keys $nets]] {
    set net [get_nets $name]
    set pins [dict get $nets $name]
    set drivers 0
    set loads 0
    set out_of_tile 0
    set used_tiles {}
    foreach pin [sta::net_connected_pins_sorted $net] {
      if {[$pin is_hierarchical]} {
        continue
      }
      lappend used_tiles [lindex [split [get_full_name $pin] /] 0]
      if {[$pin is_driver]} {
        incr drivers
        set out_of_tile [in_block_paths [get_full_name $pin] $tile_names]
      }
      if {[$pin is_load]} {
        incr loads
      }
    }
    if {!$loads || !$drivers} {
      lappend unloaded $name
      continue
    }
    set direction [expr {$out_of_tile ? "out" : "in"}]

    # Parts: the top's, then one per tile pin.
    set labels {}
    set parts {}
    set absent [llength $missing]
    set pin_names [lmap pin $pins {get_full_name $pin}]
    set top_nets {}
    foreach pin_name $pin_names {
      if {[dict exists $top_parts net,$pin_name]} {
        lappend top_nets [dict get $top_parts net,$pin_name]
        set top_part [dict get $top_parts $pin_name]
      } else {
        lappend missing "$name: $pin_name has no net in the top's parasitics"
      }
    }
    set top_nets [lsort -unique $top_nets]
    if {[llength $top_nets] > 1} {
      error "$name is split in the top's parasitics into nets $top_nets"
    }
    if {[llength $top_nets]} {
      lappend labels top
      lappend parts $top_part
    }
    # A tile pin that nothing inside the tile uses has no part.
    foreach pin $pins pin_name $pin_names {
      lassign [split $pin_name /] tile_name port
      if {$tile_name ni $used_tiles} {
        continue
      }
      if {[dict exists $tile_parts $port]} {
        lappend labels $pin_name
        lappend parts [dict get $tile_parts $port]
      } else {
        lappend missing "$name: $port has no net in the tile's parasitics"
      }
    }

    # The timer's wire against the closest sum of parts. The files give
    # six digits, so whole parts match to well under a thousandth. A net
    # that holds every part, less some capacitance, counts as joined and
    # its shortfall is reported.
    set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
    lassign [closest_sum $parts $wire] error members
    set whole [expr {[llength $members] == [llength $parts]}]
    set sum [expr {[tcl::mathop::+ 0.0 {*}$parts]}]
    if {$error > 1e-6 + 1e-3 * $wire} {
      if {!$whole || $wire > $sum} {
        lappend unmatched [format "%s: wire %.6f pF, parts %s" $name $wire [join $parts " "]]
        continue
      }
      lappend short [expr {$sum - $wire}]
    }
    if {![llength $members]} {
      set sides none
      lappend empty "$name: wire [format %.6f $wire] pF"
    } elseif {$whole && [llength $top_nets]} {
      set sides both
    } else {
      set sides one
      set held [lmap member $members {lindex $labels $member}]
      lappend one_sided [format "%s (%s the tile): wire %.6f pF holds %s of %s" \
        $name [expr {$out_of_tile ? "out of" : "into"}] $wire [join $held ", "] [join $labels ", "]]
      if {[llength $missing] == $absent} {
        incr unjoined
      }
    }
    dict incr counts $direction,$sides
  }

  puts ""
  puts [format "%-20s %8s %8s %8s" "boundary nets" "both" "one" "none"]
  foreach direction {in out} caption {"into the tiles" "out of the tiles"} {
    puts [format "%-20s %8d %8d %8d" $caption {*}[lmap sides {both one none} {
      expr {[dict exists $counts $direction,$sides] ? [dict get $counts $direction,$sides] : 0}
    }]]
  }
  puts "boundary nets: [llength $unloaded] without a driver or load ([join $unloaded {, }]),\
    $unconnected tile pins without a net"
  if {[llength $short]} {
    puts [format "boundary nets: %d joined with less capacitance than their parts, %.4f fF\
      short on average and %.4f fF at most" [llength $short] \
      [expr {[tcl::mathop::+ {*}$short] / [llength $short] * 1e3}] [expr {[tcl::mathfunc::max {*}$short] * 1e3}]]
  }
  foreach line [lrange $one_sided 0 19] {
    puts "one side: $line"
  }
  if {$unjoined} {
    puts "boundary nets: the timer did not join both sides of $unjoined nets whose parts are all\
      in the files, so their wire beyond the tile pin is not timed"
  }
  foreach line [concat $missing $empty $unmatched] {
    puts "boundary net $line"
  }
  if {[llength $missing] || [llength $empty] || [llength $unmatched]} {
    puts "FAIL flat timing: [llength $missing] boundary parts missing from the parasitics,\
      [llength $empty] loaded boundary nets with none, [llength $unmatched] not accounted for"
    exit 1
  }

  require_parasitics $tile_names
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
