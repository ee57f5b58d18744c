source flow/top_corners.tcl
set build $::env(ECO_BUILD)
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
source $::env(PNR_TOP_HOOKS)
source $::env(PNR_ECO_HOOKS)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl
source flow/top_repair.tcl
source flow/eco_scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set times {}
set last [clock milliseconds]
proc lap {step} {
  set now [clock milliseconds]
  lappend ::times $step [expr {($now - $::last) / 1000.0}]
  puts [format "ECO step %s: %.1f s" $step [expr {($now - $::last) / 1000.0}]]
  set ::last $now
}

proc is_register {inst} {
  regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]
}

proc is_filler {inst} {
  string match FILLER* [[$inst getMaster] getName]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

# Pins of each signal net, one list a net, to find the nets that the stage
# changed.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {
      expr {[is_filler [$iterm getInst]] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
  }
  return $pins
}

# STARTING POINT
# Cells, places and net pins of the routed top, and its timing on its own
# parasitics.
set start [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set start_pins [net_pins]
read_spef $::env(ECO_BASE)/final.spef
corner_report $build/reports/eco_start.corners.rpt
lap start

# NETLIST
# The routed top takes the new netlist. The incremental routing session
# opens first, so that it records every net that the edits below touch.
remove_fillers
global_route -start_incremental
set touched [take_netlist $::env(ECO_NETLIST)]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    lappend added $inst
  }
}
set removed [lmap name [dict keys $start] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]
puts "netlist update: $touched nets changed, [llength $added] cells added, [llength $removed] removed"
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
lap netlist

# CLOCK GATE SIZE
# A new clock gate drives its registers with no tree below it, so one with
# more than top_eco_gate_sinks sinks takes the larger gate. An ICGx1 on the
# 32 stall count registers gave them a clock slew of 206 ps at SS (run
# eco_result_stalls, A), where sign-off allows 60 ps at the typical corner.
set top_eco_gate_sinks 8
set top_eco_gate_master ICGx4_ASAP7_75t_L
foreach inst $added {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$sinks > $top_eco_gate_sinks + 1} {
    $inst swapMaster [[ord::get_db] findMaster $top_eco_gate_master]
    puts "clock gate [$inst getName]: [expr {$sinks - 1}] sinks, $top_eco_gate_master"
  }
}

# PLACEMENT OF THE NEW CELLS
# A new register or clock gate stands by the registers of the starting point
# that its pattern names in the ECO's top_eco_anchors, first match first. New
# gates then move to the median of the other pins on their nets, in rounds,
# so that a cone of new logic gathers between the registers that it joins.
# Clock, scan and other nets of more than top_eco_net_pins pins do not pull.
source $::env(ECO_SETTINGS)
set top_eco_net_pins 40
set top_eco_place_rounds 20

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set anchored [dict create]
set anchor_counts [dict create]
foreach inst $added {
  if {![is_register $inst]} {
    continue
  }
  set neighbours {}
  foreach {pattern sibling} $top_eco_anchors {
    if {[string match $pattern [$inst getName]]} {
      set neighbours [lmap name [dict keys $start $sibling] {
        set other [$block findInst $name]
        expr {[is_register $other] ? [$other getLocation] : [continue]}
      }]
      break
    }
  }
  if {[llength $neighbours] == 0} {
    error "new register [$inst getName] has no anchor among the registers of the starting point"
  }
  set x [median [lmap point $neighbours {lindex $point 0}]]
  set y [median [lmap point $neighbours {lindex $point 1}]]
  $inst setLocation $x $y
  dict set anchored [$inst getName] 1
  dict incr anchor_counts [format "%s at %.1f %.1f um, by %d registers" $pattern [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $neighbours]]
}
dict for {anchor count} $anchor_counts {
  puts "anchor: $count new registers of $anchor"
}

# One point a net, the median of its other pins, counted once for each of
# those pins up to top_eco_net_weight, so that a cell follows the side of
# its logic that has more pins, and a wide net pulls no harder than a few.
# A net that a buffer or inverter drives does not pull, since the step below
# may join the input to another net of that tree.
set top_eco_net_weight 8

proc pulls {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::top_eco_net_pins} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[$iterm isInputSignal] && $driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pins {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend pins [[$other getInst] getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      lappend pins [list $x $y]
    }
    if {[llength $pins] > 0} {
      set point [list [median [lmap pin $pins {lindex $pin 0}]] [median [lmap pin $pins {lindex $pin 1}]]]
      for {set count 0} {$count < min([llength $pins], $::top_eco_net_weight)} {incr count} {
        lappend points $point
      }
    }
  }
  return $points
}

for {set round 0} {$round < $top_eco_place_rounds} {incr round} {
  set shift 0
  foreach inst $added {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set points [pulls $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x [median [lmap point $points {lindex $point 0}]]
    set y [median [lmap point $points {lindex $point 1}]]
    lassign [$inst getLocation] old_x old_y
    set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
    $inst setLocation $x $y
  }
  if {$shift == 0} {
    break
  }
}
puts [format "new gates placed in %d rounds, last move %.1f um" $round [expr {double($shift) / $dbu}]]
foreach inst $added {
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new
lap placement

# CLOCK LEAVES
# A new register or clock gate takes the nearest leaf of the tree that its
# clock pin is on: the ungated tree of its clock port, or the tree behind its
# clock gate. A leaf counts if it clocks a register or a gate of the
# starting point; the early branches to the SRAMs and tiles do not.
proc clock_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[is_register $inst] && ![dict exists $::is_new [$inst getName]]} {
          lappend sinks [location $iterm]
        }
      }
      if {[llength $sinks] > 0} {
        lappend leaves [list $net $sinks]
      }
    }
    set nets $next
  }
  return $leaves
}

set leaves_of [dict create]
set loaded_leaves [dict create]
set moved_clocks 0
foreach inst $added {
  if {![is_register $inst]} {
    continue
  }
  set pin [$inst findITerm CLK]
  set root [clock_root [$pin getNet]]
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [clock_leaves $root]
  }
  lassign [location $pin] x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves_of [$root getName]] {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign $sink sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    # A new clock gate has no leaf of its own yet: its registers stay on its output.
    continue
  }
  if {$best ne [$pin getNet]} {
    $pin disconnect
    $pin connect $best
    incr moved_clocks
  }
  dict set loaded_leaves [$best getName] 1
  puts [format "clock: %s on %s, %.1f um from its nearest register" [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
}
lap clock

# BUFFERED INPUTS
# The netlist update joins a new cell's input to any net that carries its
# signal, which for the core reset was a branch of its buffer tree 170 um
# away, across the south band channel, and for three APB address bits the
# port's own net ahead of its input buffer, which sign-off fails (run
# eco_result_stalls, I). Each input of a new cell that lies on such a tree
# moves to the nearest net of the same tree and the same sense, one that a
# cell of the starting point reads and that is not a port's net. Clock pins
# are left to the step above.
proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# The root net of a net's buffer tree, and whether the net is inverted from it.
proc tree_root {net} {
  set inverted 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [list $net $inverted]
    }
    if {[is_inverter [$driver getInst]]} {
      set inverted [expr {!$inverted}]
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list $net $inverted]
    }
    set net $input
  }
}

# Nets of a tree from its root: name, net, sense and the places of the cells
# of the starting point that read it.
proc tree_nets {root} {
  set found {}
  set nets [list [list $root 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      set readers {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {[is_inverter $inst] ? !$inverted : $inverted}]]
            }
          }
        } elseif {![dict exists $::is_new [$inst getName]]} {
          lappend readers [$inst getLocation]
        }
      }
      lappend found [list $net $inverted $readers]
    }
    set nets $next
  }
  return $found
}

set moved_inputs 0
set trees [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK GCLK}} {
      continue
    }
    # A net that no buffer drives counts as a tree only where it is large or
    # comes from an input port, whose buffer the new cell must read behind.
    lassign [tree_root $net] root inverted
    set from_port [expr {[llength [$root getBTerms]] > 0}]
    if {$root eq $net && !$from_port && [llength [$net getITerms]] < $top_eco_net_pins} {
      continue
    }
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [tree_nets $root]
    }
    set tree [dict get $trees [$root getName]]
    if {[llength $tree] < 2} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach entry $tree {
      lassign $entry candidate sense readers
      if {$sense != $inverted || ($from_port && $candidate eq $root)} {
        continue
      }
      foreach point $readers {
        lassign $point rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "buffered inputs: $moved_inputs inputs of new cells moved to nearer nets of their trees"
lap inputs

# SCAN CHAINS
# Each new scan flop joins a chain of its clock's domain right after the
# flop of that chain nearest to it. Flops that join after the same flop
# follow each other nearest first.
set chain_of [dict create]
set domain_chains [dict create clk $top_scan_chains apb_clk $top_apb_scan_chain]
set members [dict create]
foreach chain [concat $top_scan_chains $top_apb_scan_chain] {
  foreach inst [chain_flops $chain] {
    dict set chain_of [$inst getName] $chain
    dict lappend members $chain $inst
  }
}

proc clock_port {net} {
  while 1 {
    set root [clock_root $net]
    set bterms [$root getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}

set joining [dict create]
foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_chains $port]} {
    error "new flop [$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach chain [dict get $domain_chains $port] {
    foreach flop [dict get $members $chain] {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
  }
  dict lappend joining [$best getName] $inst
}

set spliced 0
dict for {anchor_name flops} $joining {
  set anchor [$block findInst $anchor_name]
  set chain [dict get $chain_of $anchor_name]
  lassign [$anchor getLocation] x y
  set ordered {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set flops [lreplace $flops $best $best]
    lassign [$flop getLocation] x y
  }
  splice_flops $chain $anchor $ordered
  incr spliced [llength $ordered]
  puts "scan chain $chain: [llength $ordered] new flops after $anchor_name"
}
foreach chain [concat $top_scan_chains $top_apb_scan_chain] {
  puts "scan chain $chain: [llength [chain_flops $chain]] flops"
}
lap scan

# ROUTING
# Only nets whose pins changed lose their wires. The router loads every
# other wire as it stands and may move it to make way, so the nets that
# keep their wires are routed first and give way last. Without that, the
# router moved 2,643 nets that the change did not touch, most of them in
# the south band channel over tile 3; with it, 846 nets that were there
# before changed their wires, about 270 of them for pins that changed (run
# eco_result_stalls, G).
proc changed_nets {} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

set rerouted [dict create]
proc route_changes {} {
  set block [ord::get_db_block]
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL" && ![dict exists $::rerouted [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
      dict set ::rerouted [$net getName] 1
    }
  }
  global_route -end_incremental
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend held [$net getName]
    }
  }
  set_thread_count 8
  route_changed_nets $::route_layers $::build/reports/eco_route.drc.rpt $held
  mend_route
  set_thread_count 4
}
route_changes
lap route

# REPAIR ON EXTRACTED WIRES
# Slew, load, setup and hold are repaired where the change broke them. Cells
# of the starting point keep their size and place, and nets without a new
# cell keep their pins, so repair buffers the new paths or sizes new cells.
# Setup is repaired to the flow's margin, since only new logic can move. The
# registers on clock leaves that took new flops are clocked a little later,
# so the nets into them stay open to hold repair too: the scan path from
# u_apb.last_length[8] into u_apb.held_length[7] kept 3.6 ps at FF without
# (run eco_result_stalls, E).
extract_parasitics -ext_model_file $rules
write_spef $build/eco.spef
read_spef $build/eco.spef
corner_report $build/reports/eco_routed.corners.rpt
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set joins_new 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $is_new [$inst getName]]} {
      set joins_new 1
      break
    }
    if {[$iterm isInputSignal] && [is_register $inst] && [$inst findITerm CLK] ne "NULL"} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL" && [dict exists $loaded_leaves [$clock getName]]} {
        set joins_new 1
        break
      }
    }
  }
  if {!$joins_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_cell_moves
set hold_cells [repair_hold $::env(TOP_HOLD_MARGIN)]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired [lmap inst [$block getInsts] {
  expr {[dict exists $start [$inst getName]] || [dict exists $is_new [$inst getName]] ? [continue] : $inst}
}]
puts "repair: [llength $repaired] cells added, $hold_cells of them for hold"
if {[llength $repaired] > 0} {
  foreach inst $repaired {
    dict set is_new [$inst getName] 1
  }
  legalize_new
  route_changes
} else {
  global_route -end_incremental
}
lap repair

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route {*}$route_layers -check_only -output_drc $build/reports/route.drc.rpt
lap fill

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
lap write

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
write_spef $build/final.spef
read_spef $build/final.spef
timing_report $build/reports route
corner_report $build/reports/route.corners.rpt
lap timing

# ECO FIGURES
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start $name] master place orient
  if {[[$inst getMaster] getName] ne $master} {
    incr cells_resized
  }
  if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    incr cells_moved
  }
}
set cells_removed [llength [lmap name [dict keys $start] {
  expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]]
set drc [open $build/reports/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set unrouted 0
foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getSigType] ni {POWER GROUND} && $pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set wall 0.0
foreach {step seconds} $times {
  set wall [expr {$wall + $seconds}]
}
set report [open $build/reports/route.rpt w]
puts $report "router violations  $violations"
puts $report "unrouted nets      $unrouted"
puts $report "cells added        $cells_added"
puts $report "cells removed      $cells_removed"
puts $report "cells resized      $cells_resized"
puts $report "cells moved        $cells_moved"
puts $report "nets rerouted      [dict size $rerouted]"
puts $report "new flops spliced  $spliced"
puts $report "clock pins moved   $moved_clocks"
puts $report "hold cells         $hold_cells"
foreach {step seconds} $times {
  puts $report [format "step %-12s %7.1f s" $step $seconds]
}
puts $report [format "stage wall         %7.1f s" $wall]
close $report
