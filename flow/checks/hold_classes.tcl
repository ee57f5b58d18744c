# INPUTS
source [file join [file dirname [info script]] sta_checks.tcl]
require_inputs {CHECK_DB CHECK_SPEF TOP_FUNC_SDC TILE_LIB PLATFORM_DIR SS_LIBS FF_LIBS TOP_HOLD_MARGIN} {}
require_inputs {} [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(TOP_FUNC_SDC) $::env(TILE_LIB) \
  [string map {_ss.lib _ff.lib} $::env(TILE_LIB)]]
set margin $::env(TOP_HOLD_MARGIN)

puts "database    $::env(CHECK_DB)"
puts "parasitics  $::env(CHECK_SPEF)"
puts "constraints $::env(TOP_FUNC_SDC)"

# ROUTED TOP AT BOTH CORNERS
source flow/top_corners.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(CHECK_DB) holds no design"
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
read_spef $::env(CHECK_SPEF)
require_parasitics

# HOLD CELLS
# Every cell that the repairs insert for hold is named hold<N>, also those
# that setup repair adds to keep hold. Hold repair may also size a buffer
# that was already there into a delay cell. Delay cells are barred outside
# hold repair, so such a cell is one of those not named hold<N>.
set added {}
set resized {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[string match HB*xp67_* [[$inst getMaster] getName]]} {
    lappend resized [$inst getName]
  }
}
if {![llength $added]} {
  error "no hold cell in $::env(CHECK_DB)"
}
set hold_cells [dict create]
foreach name [concat $added $resized] {
  dict set hold_cells $name 1
}

# PATH CLASSES
set classes {
  scan       "scan shift"
  operand    "operand input"
  sram_in    "into the SRAMs"
  sram_out   "out of the SRAMs"
  tile_in    "into the tiles"
  tile_out   "out of the tiles"
  leaf_drain "leaf and drain"
  port       "other ports"
  register   "register to register"
}

proc pin_master {name} {
  if {[string first / $name] < 0} {
    return ""
  }
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "cannot find the pin $name in the database"
  }
  return [[[$iterm getInst] getMaster] getName]
}

proc path_class {end} {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set from_master [pin_master $from]
  set to_master [pin_master $to]
  if {[regexp {/(SI|SE)$} $to] || [regexp {^scan_} $from] || [regexp {^scan_} $to]} {
    return scan
  }
  if {[string match op_* $from]} {
    return operand
  }
  if {$to_master eq $::top_sram_cell} {
    return sram_in
  }
  if {$from_master eq $::top_sram_cell} {
    return sram_out
  }
  if {$to_master eq $::top_tile_cell} {
    return tile_in
  }
  if {$from_master eq $::top_tile_cell} {
    return tile_out
  }
  foreach pin [list $from $to] {
    if {[regexp {^(u_leaf[0-9]+|u_drain)\.} $pin] || [string match res_* $pin]} {
      return leaf_drain
    }
  }
  if {$from_master eq "" || $to_master eq ""} {
    return port
  }
  return register
}

# The worst path through a pin at FF, over every path group.
proc worst_through {pin} {
  set worst ""
  foreach end [find_timing_paths -through $pin -path_delay min -scenes ff -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Early arrival of a clock's rising edge at a pin, in ps at FF.
proc early_clock {pin clock} {
  with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return $early
}

# Launch and capture clock arrival, data delay from the launch clock less
# the hold cells, the delay of the hold cells, the hold requirement and the
# slack, in ps. A port launches at its input delay.
proc path_figures {end} {
  set points [get_property $end points]
  set from [get_full_name [get_property $end startpoint]]
  if {[string first / $from] < 0} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set inst [file dirname $from]
    set clock [get_pins -quiet $inst/CLK]
    if {$clock eq ""} {
      set clock [get_pins $inst/clk]
    }
    set launch [early_clock $clock [get_name [get_property $end startpoint_clock]]]
  }
  set cells 0.0
  set previous ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(.*)/Y$} $pin -> inst] && [dict exists $::hold_cells $inst]} {
      set cells [expr {$cells + $arrival - $previous}]
    }
    set previous $arrival
  }
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  set required [get_property $end required]
  set arrival [get_property $end arrival]
  return [list $launch $capture [expr {$arrival - $launch - $cells}] $cells \
    [expr {$required - $capture}] [get_property $end slack]]
}

# Delay of one cell on a path.
proc cell_delay {end name} {
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$pin eq "$name/Y"} {
      return [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  error "the worst path through $name does not pass its output"
}

# CLASS OF EACH CELL
# A cell serves the endpoints whose hold path through it would miss the
# flow's margin without its delay. It takes the class of the worst path
# through it, also where the endpoints that it serves lie in several
# classes. A cell is spare where its worst path would meet the margin with
# every hold cell on it taken out.
set counts [dict create]
set endpoints [dict create]
set unclassified {}
set mixed 0
foreach {key label} $classes {
  dict set counts $key [dict create added 0 resized 0 spare 0]
}
foreach kind {added resized} {
  foreach name [set $kind] {
    set input [get_pins -quiet $name/A]
    set worst [expr {$input eq "" ? "" : [worst_through $input]}]
    if {$worst eq ""} {
      lappend unclassified $name
      continue
    }
    set class [path_class $worst]
    lassign [path_figures $worst] launch capture data cells need slack
    set own [cell_delay $worst $name]
    set served [find_timing_paths -through $input -path_delay min -scenes ff -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$own + $margin}]]
    if {[llength [lsort -unique [lmap end $served {path_class $end}]]] > 1} {
      incr mixed
    }
    if {$slack - $cells >= $margin} {
      dict update counts $class entry {dict incr entry spare}
    }
    dict update counts $class entry {dict incr entry $kind}
    dict set endpoints $class [get_full_name [get_property $worst endpoint]] \
      [list $launch $capture $data $cells $need $slack [expr {$slack - $cells}]]
  }
}

# REPORT
# Path figures are means over the distinct endpoints of the cells' worst
# paths. Bare is the slack without the hold cells.
puts ""
puts [format "%-21s %6s %7s %6s %9s %7s %7s %6s %6s %6s %6s %6s %6s" \
  class cells resized spare endpoints launch capture skew hold data cells slack bare]
set total_added 0
set total_resized 0
foreach {key label} $classes {
  set entry [dict get $counts $key]
  incr total_added [dict get $entry added]
  incr total_resized [dict get $entry resized]
  set figures [expr {[dict exists $endpoints $key] ? [dict values [dict get $endpoints $key]] : {}}]
  set means {}
  foreach index {0 1 2 3 4 5 6} {
    if {[llength $figures]} {
      set sum [tcl::mathop::+ {*}[lmap row $figures {lindex $row $index}]]
      lappend means [format %.1f [expr {$sum / [llength $figures]}]]
    } else {
      lappend means -
    }
  }
  lassign $means launch capture data cells need slack bare
  set skew [expr {[llength $figures] ? [format %.1f [expr {$capture - $launch}]] : "-"}]
  puts [format "%-21s %6d %7d %6d %9d %7s %7s %6s %6s %6s %6s %6s %6s" $label [dict get $entry added] \
    [dict get $entry resized] [dict get $entry spare] [llength $figures] $launch $capture $skew $need $data \
    $cells $slack $bare]
}
puts [format "%-21s %6d %7d" total $total_added $total_resized]
puts ""
puts "hold cells found: [llength $added] inserted, [llength $resized] sized into delay cells"
puts "cells whose served endpoints lie in several classes: $mixed"
puts "ps at FF: launch and capture clock, hold requirement over the capture clock, data from the launch clock"

if {[llength $unclassified]} {
  puts "no timed path through [llength $unclassified] hold cells: [lrange $unclassified 0 9]"
}
if {$total_added != [llength $added] || $total_resized != [llength $resized]} {
  error "the classes hold $total_added and $total_resized cells, but [llength $added] and [llength $resized] were found"
}
puts "PASS"
