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
# (unread ports, unused full-adder outputs) may stay unannotated.
proc require_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report: $text"
  }
  set names {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $unannotated + $partial} {
    error "[expr {$unannotated + $partial}] unannotated drivers reported, [llength $names] listed"
  }

  set loaded 0
  foreach name $names {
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
  if {$loaded} {
    error "$loaded loaded nets have no parasitics"
  }
  return [llength $names]
}

# Links without black boxes, so that a cell or module that no library or
# netlist defines stops the run.
proc link_whole {top} {
  link_design -no_black_boxes $top
  if {[catch {get_cells -quiet *}]} {
    error "$top did not link: a cell or module is missing"
  }
}
