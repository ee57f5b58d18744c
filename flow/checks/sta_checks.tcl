# Stops on an unset variable or an unreadable file.
proc require_inputs {variables files} {
  foreach name $variables {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach file $files {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
}

# Stops on a loaded net without parasitics. Drivers of nets without a load
# (unread ports, unused full-adder outputs) may stay unannotated. In a
# hierarchy whose blocks' parasitics are read by path, a net that crosses a
# block's pin carries only the parasitics of the side that drives it: a top
# driver's net up to the block pin, or a block driver's net up to its port.
# Such a driver may be partially unannotated when it, or every load that it
# lacks, lies inside one of the given block paths. The wire on the far side
# of the pin is then not counted, and the run says how many nets that is.
proc require_parasitics {{block_paths {}}} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report: $text"
  }

  # Drivers stand one space in, the loads that a partial driver lacks two.
  set section ""
  set drivers {}
  set partial_drivers {}
  set missing [dict create]
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section full
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set section partial
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      if {$section ne "partial" || ![llength $partial_drivers]} {
        error "cannot read the parasitic annotation report at: $line"
      }
      dict lappend missing [lindex $partial_drivers end] $load
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "full"} {
        lappend drivers $name
      } elseif {$section eq "partial"} {
        lappend partial_drivers $name
      } else {
        error "cannot read the parasitic annotation report at: $line"
      }
    } elseif {[string trim $line] ne ""} {
      error "cannot read the parasitic annotation report at: $line"
    }
  }
  if {[llength $drivers] != $unannotated || [llength $partial_drivers] != $partial} {
    error "$unannotated unannotated and $partial partially unannotated drivers reported,\
      [llength $drivers] and [llength $partial_drivers] listed"
  }

  set loaded 0
  foreach name $drivers {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      error "cannot find the unannotated driver $name"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      puts "no parasitics on the loaded net of $name"
    }
  }
  set outside 0
  set into_blocks 0
  set out_of_blocks 0
  foreach name $partial_drivers {
    set loads [expr {[dict exists $missing $name] ? [dict get $missing $name] : {}}]
    if {![llength $loads]} {
      error "the partially unannotated driver $name lists no load"
    }
    set driver_inside [in_block_paths $name $block_paths]
    if {$driver_inside} {
      incr out_of_blocks
      continue
    }
    foreach load $loads {
      if {![in_block_paths $load $block_paths]} {
        incr outside
        puts "no parasitics from $name to $load"
      }
    }
    incr into_blocks
  }
  if {$loaded || $outside} {
    error "$loaded loaded nets have no parasitics, and $outside loads outside the blocks lack them"
  }
  puts "parasitics: [llength $drivers] drivers without a load unannotated;\
    $into_blocks nets into blocks annotated up to the block pin, $out_of_blocks nets out of\
    blocks annotated up to the block port, without the wire beyond"
  return [expr {[llength $drivers] + [llength $partial_drivers]}]
}

proc in_block_paths {name paths} {
  foreach path $paths {
    if {[string match "$path/*" $name]} {
      return 1
    }
  }
  return 0
}

# Links without black boxes, so that a cell or module that no library or
# netlist defines stops the run.
proc link_whole {top} {
  link_design -no_black_boxes $top
  if {[catch {get_cells -quiet *}]} {
    error "$top did not link: a cell or module is missing"
  }
}
