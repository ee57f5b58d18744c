# Mean of the early and late arrival of a clock's rising edge at a pin.
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Buffer outputs of a clock's tree, from its port down through buffers
# only: {net arrival points} at the given corner, in ps, where the points
# are the driver and the buffers that the net feeds, in microns.
proc clock_taps {clock corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set taps {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set arrival [clock_arrival [$inst getName]/[[$output getMTerm] getName] $corner $clock]
          if {$arrival eq ""} {
            continue
          }
          set points {}
          foreach load [concat [list $output] [[$output getNet] getITerms]] {
            if {$load ne $output && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
              continue
            }
            lassign [$load getAvgXY] ok x y
            lappend points [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
          }
          lappend taps [list [$output getNet] $arrival $points]
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $taps
}

proc sram_pairs {} {
  set srams [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::top_sram_cell} {
      dict set srams [[$inst getBBox] xMin] $inst
    }
  }
  return [lmap x [lsort -real [dict keys $srams]] {dict get $srams $x}]
}

proc pair_name {inst} {
  return [regsub {.*sram_([a-z]+[0-9]).*} [$inst getName] {\1}]
}

# The tap whose arrival plus the delay behind it comes closest to the aim,
# among those within reach of the pins and not excluded. A far tap needs
# repeaters, so the reach doubles, up to eight times, only where no near
# tap comes within 15 ps.
proc nearest_tap {taps x y aim behind {slope 0.25} {exclude {}}} {
  set best ""
  foreach reach [list $::top_tap_reach [expr {2 * $::top_tap_reach}] [expr {4 * $::top_tap_reach}] [expr {8 * $::top_tap_reach}]] {
    set best_cost 1e9
    foreach tap $taps {
      lassign $tap net arrival points
      if {[lsearch -exact $exclude $net] >= 0} {
        continue
      }
      set distance 1e9
      foreach {tx ty} $points {
        set span [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$span < $distance} {
          set distance $span
          set near [list $tx $ty]
        }
      }
      if {$distance > $reach} {
        continue
      }
      set error [expr {abs($arrival + $behind + $slope * $distance - $aim)}]
      set cost [expr {$error + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best [list $net $arrival $distance $near]
        set best_cost $cost
        set best_error $error
      }
    }
    if {$best ne "" && $best_error < 15.0} {
      break
    }
  }
  return $best
}

# Buffers from a tap to the given clock pins: one at the tap and, where the
# pins lie further than top_tap_segment from it, repeaters spaced evenly on
# the way, so that no buffer drives a long wire. The first buffer takes the
# given name and the repeaters that name after clock_repeater_; each drives
# a net of its own name. Returns the buffers from the tap on.
proc build_tap_chain {net near x y pins name} {
  set block [ord::get_db_block]
  foreach pin $pins {
    [$block findITerm $pin] connect $net
  }
  lassign $near nx ny
  set span [expr {abs($x - $nx) + abs($y - $ny)}]
  set count [expr {max(1, int(ceil($span / $::top_tap_segment)))}]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set location [list [expr {$nx + $share * ($x - $nx)}] [expr {$ny + $share * ($y - $ny)}]]
    set buffer_name [expr {$index == 0 ? $name : "clock_repeater_${name}_$index"}]
    insert_buffer -buffer_cell $::top_tap_buffer -load_pins $pins -location $location \
      -buffer_name $buffer_name -net_name $buffer_name
    lappend chain [[[[$block findITerm [lindex $pins 0]] getNet] getFirstOutput] getInst]
  }
  return $chain
}

# Takes a chain off again and leaves the pins on no net.
proc remove_tap_chain {chain pins} {
  set block [ord::get_db_block]
  foreach pin $pins {
    [$block findITerm $pin] disconnect
  }
  foreach buffer [lreverse $chain] {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Connects the clock pins of the given macros to a tap of the tree through
# a chain of buffers of their own. The first buffer stands at the tap, so
# that the trunk carries no long wire and the registers' arrival stays put.
# The delay behind the tap is guessed as top_tap_buffer_delay plus a slope
# for each um to the pins; once a chain stands, the slope is measured, the
# chain moves to the tap that the measured slope favours, and this repeats
# until the pins land within a few ps of the aim.
proc hang_on_tree {taps insts aim name} {
  hang_pins_on_tree $taps [lmap inst $insts {$inst findITerm clk}] $aim $name
}

# The same for any clock pins, given as iterms that are on no net.
proc hang_pins_on_tree {taps iterms aim name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + double($x) / $dbu}]
    set sy [expr {$sy + double($y) / $dbu}]
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set x [expr {$sx / [llength $iterms]}]
  set y [expr {$sy / [llength $iterms]}]
  set behind $::top_tap_buffer_delay
  set slope $::top_tap_slope
  lassign [nearest_tap $taps $x $y $aim $behind $slope] net arrival distance near
  set chain [build_tap_chain $net $near $x $y $pins $name]

  set best ""
  set tried {}
  for {set round 0} {$round < $::top_tap_rounds} {incr round} {
    estimate_parasitics -placement
    set landed [clock_arrival [lindex $pins 0] ss]
    if {$landed eq ""} {
      break
    }
    lappend tried $net
    if {$best eq "" || abs($landed - $aim) < abs([lindex $best 4] - $aim)} {
      set best [list $net $arrival $distance $near $landed]
    }
    if {abs($landed - $aim) <= $::top_tap_tolerance} {
      break
    }
    set slope [expr {max(0.1, ($landed - $arrival - $behind) / max($distance, 1.0))}]
    lassign [nearest_tap $taps $x $y $aim $behind $slope $tried] next arrival distance near
    if {$next eq ""} {
      break
    }
    remove_tap_chain $chain $pins
    set net $next
    set chain [build_tap_chain $net $near $x $y $pins $name]
  }
  lassign $best best_net arrival distance best_near landed
  if {$best_net ne $net} {
    remove_tap_chain $chain $pins
    set net $best_net
    set chain [build_tap_chain $net $best_near $x $y $pins $name]
    estimate_parasitics -placement
    set landed [clock_arrival [lindex $pins 0] ss]
  }
  foreach buffer $chain {
    set_dont_touch [$buffer getName]
  }
  puts [format "%s: tap %s at %.1f ps, %d buffers, pins at %.1f ps for an aim of %.1f ps" \
    $name [$net getName] $arrival [llength $chain] $landed $aim]
}

# Arrival at every SRAM and tile clock pin against the registers' mean.
proc early_pin_report {file} {
  set report [open $file w]
  set means {}
  foreach corner {ss ff} {
    dict set means $corner [mean_clock_arrival clk $corner]
    puts $report [format "%-4s mean register arrival %.1f ps" $corner [dict get $means $corner]]
  }
  puts $report [format "%-28s %10s %10s %10s %10s" instance "ss ps" "ss early" "ff ps" "ff early"]
  foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] in [list $::top_sram_cell $::top_tile_cell] ? [$inst getName] : [continue]}
  }]] {
    set row {}
    foreach corner {ss ff} {
      set arrival [clock_arrival $inst/clk $corner]
      if {$arrival eq ""} {
        lappend row - -
      } else {
        lappend row [format %.1f $arrival] [format %.1f [expr {[dict get $means $corner] - $arrival}]]
      }
    }
    puts $report [format "%-28s %10s %10s %10s %10s" $inst {*}$row]
  }
  foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match ingress_clk_* [$inst getName]] ? [$inst getName] : [continue]}
  }]] {
    set row {}
    foreach corner {ss ff} {
      set arrival [clock_arrival $inst/Y $corner]
      if {$arrival eq ""} {
        lappend row - -
      } else {
        lappend row [format %.1f $arrival] [format %.1f [expr {[dict get $means $corner] - $arrival}]]
      }
    }
    puts $report [format "%-28s %10s %10s %10s %10s" $inst {*}$row]
  }
  close $report
}

# Endpoints that miss hold at a corner, by the units of their start and end.
# Scan inputs count apart, since only shift mode uses their paths.
proc hold_units_report {file corner margin} {
  set units [dict create]
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [get_property $end endpoint]]
    set to [unit_of $pin]
    if {[string match */SI $pin]} {
      set to "$to (SI)"
    }
    set key [list [unit_of [get_full_name [get_property $end startpoint]]] $to]
    set slack [get_property $end slack]
    set count 0
    set worst $slack
    if {[dict exists $units $key]} {
      lassign [dict get $units $key] count worst
    }
    dict set units $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set report [open $file w]
  puts $report [format "%-20s %-24s %9s %9s" start end endpoints "worst ps"]
  set rows [lmap {key value} $units {concat $key $value}]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count worst
    puts $report [format "%-20s %-24s %9d %9.1f" $from $to $count $worst]
  }
  close $report
}

# The early buffers moved to the taps that meet their aims on the present
# estimates, which change once the clock is routed globally.
proc retune_early_taps {sram_early tile_insertion} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_clock_arrival clk ss]
  set taps [lmap tap [clock_taps clk ss] {
    expr {[regexp {^((sram|tile|ingress)_clk_|clock_repeater_)} [[lindex $tap 0] getName]] ? [continue] : $tap}
  }]
  foreach inst [$block getInsts] {
    if {![regexp {^(sram|tile)_clk_} [$inst getName] -> kind]} {
      continue
    }
    set aim [expr {$mean - ($kind eq "sram" ? $sram_early : $tile_insertion)}]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    # The first load places the tap; the macro pin behind the repeaters
    # gives the arrival.
    set pin ""
    set first ""
    set net [$output getNet]
    while {$pin eq ""} {
      set next ""
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {$first eq ""} {
          set first $load
        }
        if {[string match clock_repeater_* [[$load getInst] getName]]} {
          set next [[[$load getInst] findITerm Y] getNet]
        } else {
          set pin [[$load getInst] getName]/[[$load getMTerm] getName]
        }
        break
      }
      if {$next eq "" && $pin eq ""} {
        break
      }
      if {$next ne ""} {
        set net $next
      }
    }
    lassign [$first getAvgXY] ok x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set landed [clock_arrival $pin ss]
    set old [$input getNet]
    set old_arrival [clock_arrival [[[$old getFirstOutput] getInst] getName]/Y ss]
    if {$landed eq "" || $old_arrival eq "" || abs($landed - $aim) <= $::top_tap_tolerance} {
      continue
    }
    set old_location [$inst getLocation]
    lassign [nearest_tap $taps $x $y $aim [expr {$landed - $old_arrival}]] net arrival distance near
    if {$net eq $old} {
      continue
    }
    unset_dont_touch [$inst getName]
    $input disconnect
    $input connect $net
    $inst setLocation {*}[lmap value $near {expr {round($value * $dbu)}}]
    estimate_parasitics -global_routing
    set moved [clock_arrival $pin ss]
    if {abs($moved - $aim) >= abs($landed - $aim)} {
      $input disconnect
      $input connect $old
      $inst setLocation {*}$old_location
      set moved $landed
    }
    set_dont_touch [$inst getName]
    puts [format "%s: %.1f ps, now %.1f ps for an aim of %.1f ps" [$inst getName] $landed $moved $aim]
  }
}
