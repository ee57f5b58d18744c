source flow/top_corners.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
source $::env(PNR_TOP_HOOKS)
source flow/timing_report.tcl
source flow/tile_corner_report.tcl
source flow/top_clock_taps.tcl

set block [ord::get_db_block]
set_routing_layers -signal $top_signal_layers -clock $top_signal_layers
foreach {layer adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_layers {-bottom_routing_layer M2 -top_routing_layer M7}
set top_eco_shift 1.0              ;# um along the row, third round
set top_fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set top_eco_slew_buffer BUFx6f_ASAP7_75t_R

# The nets named in the router's report, one list a marker.
proc marker_nets {file} {
  set markers {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      lappend markers [regexp -all -inline {net:(\S+)} $sources]
    }
  }
  close $handle
  return [lmap names $markers {lmap {all name} $names {set name}}]
}

# The standard cells whose outline meets a marker's box, fill left out.
proc cells_at {boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
      continue
    }
    set outline [$inst getBBox]
    foreach box $boxes {
      lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
      if {[$outline xMin] <= $x2 && [$outline xMax] >= $x1 && [$outline yMin] <= $y2 && [$outline yMax] >= $y1} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc marker_boxes {file} {
  set boxes {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $boxes
}

# Moves each cell top_eco_shift um along its row, away from the nearer end
# of the row, legalizes it with every other cell locked, and fills again.
# Returns the signal nets of the moved cells.
proc move_cells {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
        set site [[$row getSite] getWidth]
        set shift [expr {round($::top_eco_shift * $dbu / $site) * $site}]
        set width [[$inst getBBox] getDX]
        set step [expr {[$box xMax] - ($x + $width) < $x - [$box xMin] ? -$shift : $shift}]
        $inst setLocation [expr {$x + $step}] $y
        puts "ECO: [$inst getName] moved [expr {double($step) / $dbu}] um"
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $::top_fill_cells
  global_connect
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

# ROUTING ECO
# The routed database may keep a few markers that the router's own rounds
# did not open. The band-edge supply pairs are drawn at placement, before
# the first route (flow/top_place.tcl). The first round takes the signal
# nets of every marker (a clock net only where a marker has no other),
# removes their wires and routes them again around the wires that stay.
# The second takes every net of the markers left, clocks too. The third moves the cells under the
# markers left along their rows and reroutes all of their nets: a short
# against the keep-out outlasted two rounds of rerouting alone (run
# top_route, C).
set drc_file $build/reports/route_stage.drc.rpt
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
  set markers [marker_nets $drc_file]
  if {[llength $markers] == 0} {
    break
  }
  set chosen {}
  foreach names $markers {
    set signals {}
    set all {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend all $net
      if {[$net getSigType] ne "CLOCK" && ![string match clknet* $name]} {
        lappend signals $net
      }
    }
    lappend chosen {*}[expr {$round == 1 && [llength $signals] > 0 ? $signals : $all}]
  }
  set chosen [lsort -unique $chosen]
  global_route -start_incremental
  if {$round == 3} {
    set moved [cells_at [marker_boxes $drc_file]]
    if {[llength $moved] == 0} {
      error "ECO round 3: no cell lies under the markers in $drc_file"
    }
    set chosen [lsort -unique [concat $chosen [move_cells $moved]]]
  }
  if {[llength $chosen] == 0} {
    error "ECO round $round: no net of the markers in $drc_file is in the design"
  }
  foreach net $chosen {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  set_thread_count 8
  detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1
  finish_route
  set_thread_count 4
  detailed_route {*}$route_layers -check_only -output_drc $build/reports/route.drc.rpt
  set names [lmap net $chosen {$net getName}]
  puts "ECO round $round: [llength $chosen] nets routed again: [lrange $names 0 19][expr {[llength $names] > 20 ? { ...} : {}}]"
  set drc_file $build/reports/route.drc.rpt
}
if {$drc_file ne "$build/reports/route.drc.rpt"} {
  file copy -force $drc_file $build/reports/route.drc.rpt
}

# ELECTRICAL ECO
# The second detailed route can push a slew past its limit after the last
# repair: sign-off found rebuffer89422/A at 330 ps against 320 at SS (run
# top_aspect, G4). The driver of every net with a pin over its slew or
# capacitance limit on the extracted wires is sized up to at least twice its
# drive in its own family, legalized with every other cell locked, and its
# nets are routed again.
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_[LRS]+)$} $name -> family drive flavour suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${family}x*_$suffix] {
    set candidate [get_name $cell]
    if {![regexp "^${family}x(\\d+)f?_$suffix\$" $candidate -> size] || $size < 2 * $drive} {
      continue
    }
    if {$best eq "" || $size < $best_drive} {
      set best $candidate
      set best_drive $size
    }
  }
  return $best
}

proc electrical_violators {} {
  set file [file join $::build reports eco_electrical.rpt]
  report_check_types -max_slew -max_capacitance -violators -corner ss > $file
  report_check_types -max_slew -max_capacitance -violators -corner ff >> $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# Each pass extracts the wires again, since the routes that a pass changes
# can push another net over its limit; three passes at most.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
for {set pass 1} {$pass <= 3} {incr pass} {
  set resized {}
  set violators {}
  # A refused extraction leaves the limits unchecked, so the stage stops.
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    error "electrical ECO pass $pass: extraction refused: $message"
  }
  write_spef $build/eco.spef
  read_spef $build/eco.spef
  set violators [electrical_violators]
  foreach pin $violators {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || [lsearch -exact $resized $inst] >= 0} {
        continue
      }
      # A tile's output driver lies inside the tile and stays as it is.
      if {[[$inst getMaster] isBlock]} {
        puts "electrical ECO: $pin is driven by [$inst getName], a block, and is left as it is"
        continue
      }
      set stronger [stronger_master [$inst getMaster]]
      if {$stronger eq ""} {
        # The largest of its family: a buffer after it drives the net instead.
        set buffer [insert_buffer -buffer_cell $top_eco_slew_buffer -net $net -buffer_name eco_slew]
        set added [$block findInst [get_full_name $buffer]]
        if {$added eq "NULL"} {
          error "electrical ECO: no buffer could be put after [$inst getName] behind $pin"
        }
        puts "electrical ECO: $pin, [$inst getName] [[$inst getMaster] getName] is the largest of its family, [$added getName] drives its net"
        lappend resized $inst $added
        continue
      }
      puts "electrical ECO: $pin, [$inst getName] [[$inst getMaster] getName] to $stronger"
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      lappend resized $inst
    }
  }
  if {[llength $resized] == 0} {
    break
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement $top_fill_cells
  global_connect
  set chosen {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend chosen $net
      }
    }
  }
  set chosen [lsort -unique $chosen]
  global_route -start_incremental
  foreach net $chosen {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  set_thread_count 8
  detailed_route {*}$route_layers -output_drc $build/reports/route.drc.rpt -verbose 1
  finish_route
  set_thread_count 4
  detailed_route {*}$route_layers -check_only -output_drc $build/reports/route.drc.rpt
  puts "electrical ECO pass $pass: [llength $resized] cells sized up or buffered, [llength $chosen] nets routed again"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# TIMING ON EXTRACTED WIRES
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  error "final extraction refused: $message"
}
write_spef $build/final.spef
read_spef $build/final.spef
timing_report $build/reports route
corner_report $build/reports/route.corners.rpt
early_pin_report $build/reports/route.early.rpt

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
set stage [open $build/reports/route_stage.rpt]
set text [read $stage]
close $stage
regexp -line {^hold cells\s+(\d+)} $text -> hold_cells
regexp -line {^hold cells removed\s+(\d+)} $text -> hold_removed
set report [open $build/reports/route.rpt w]
puts $report "router violations  $violations"
puts $report "unrouted nets      $unrouted"
puts $report "hold cells         $hold_cells"
puts $report "hold cells removed $hold_removed"
puts $report "nets routed again  [llength [lsort -unique $rerouted]]"
foreach corner {ss ff} {
  puts $report [format "%-4s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $report
