# HOLD REPAIR
# Only ends that miss the margin are padded. Padding every end near it
# took 3,380 hold cells at global route for 224 failing ends (run
# top_aspect, G1), most of which the routed layout did not need.
# Hold repair may take the kit's delay cells, which the rule against
# fractional sizes bars elsewhere, since one of them does the work of several
# buffers. They are barred again for every other repair.
set top_delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]

proc repair_hold {margin} {
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  unset_dont_use $::top_delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::top_delay_cells
  return [expr {[llength [$block getInsts]] - $before}]
}

# HOLD CELLS ON SETUP PATHS
# Hold is repaired at the tree stage on placement estimates. On extracted
# wires, op_tvalid into u_ingress.over kept 3.7 ps of setup at SS behind
# five hold buffers whose hold paths all had 64 ps or more at FF (run
# top_margin, A). Global-route estimates did not show that slack, so the
# cells are given back after the first detailed route. On every path under
# setup_limit ps at SS, each run of hold cells gives back its leading cells
# as long as every hold path through them keeps hold_limit ps at FF and SS.

# The leading cells of a run that its hold paths can spare.
proc spare_hold_cells {cells hold_limit} {
  set first [get_pins [lindex $cells 0]/A]
  set spare [llength $cells]
  foreach corner {ff ss} {
    set path [lindex [find_timing_paths -path_delay min -through $first -scenes $corner] 0]
    if {$path eq ""} {
      return {}
    }
    set slack [get_property $path slack]
    set start ""
    set count 0
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq "[lindex $cells 0]/A"} {
        set start [get_property $point arrival]
      } elseif {$start ne "" && $name eq "[lindex $cells $count]/Y"} {
        if {$slack - ([get_property $point arrival] - $start) < $hold_limit} {
          break
        }
        incr count
        if {$count == [llength $cells]} {
          break
        }
      }
    }
    set spare [expr {min($spare, $count)}]
  }
  return [lrange $cells 0 [expr {$spare - 1}]]
}

proc give_back_hold_cells {setup_limit hold_limit} {
  set block [ord::get_db_block]
  set runs {}
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_limit] {
    set cells {}
    foreach point [get_property $end points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/A$} $name -> cell]} {
        lappend cells $cell
      } elseif {![regexp {^hold\d+/Y$} $name] && [llength $cells] > 0} {
        lappend runs [list $cells [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        set cells {}
      }
    }
  }

  # Each run is given back before the next is judged, so that a hold path
  # through several runs is charged for all of them. A joined net has no
  # parasitics until it is routed, which shortens its hold paths.
  set given_back {}
  foreach run $runs {
    lassign $run cells endpoint slack
    # A run ends at a cell that drives more than the next one. Runs that an
    # earlier path gave back in part are passed by.
    set linear {}
    foreach cell $cells {
      if {[$block findInst $cell] eq "NULL"} {
        set linear {}
        break
      }
      lappend linear $cell
      if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction == input"]] > 1} {
        break
      }
    }
    if {[llength $linear] == 0} {
      continue
    }
    set spare [spare_hold_cells $linear $hold_limit]
    if {[llength $spare] == 0} {
      continue
    }
    # An empty list would make remove_buffers take every buffer.
    remove_buffers {*}$spare
    foreach name $spare {
      if {[$block findInst $name] ne "NULL"} {
        error "hold cell $name was not removed"
      }
    }
    lappend given_back {*}$spare
    puts "hold cells given back: $spare, ahead of $endpoint at [format %.1f [expr {$slack}]] ps"
  }
  return [llength $given_back]
}
