source flow/handoff_design.tcl
require_inputs {HANDOFF_PROJECT_SDC HANDOFF_SDC} $::env(HANDOFF_PROJECT_SDC)
set project_sdc $::env(HANDOFF_PROJECT_SDC)

# PROJECT CONSTRAINTS
# Read as sign-off reads them: after the clock tree, with SIGNOFF_MODE naming
# the mode, so that the functional SDC holds scan_en by case analysis.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set failed [catch {read_sdc $project_sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  error "$project_sdc: $message"
}
if {[regexp -line {^.*not found.*$} $said line]} {
  error "$project_sdc matches nothing at: $line"
}

namespace eval handoff {
  variable constraints {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
    set_driving_cell set_drive set_load set_input_transition set_input_delay
    set_output_delay set_case_analysis set_false_path set_max_delay set_min_delay
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout set_clock_gating_check set_logic_zero set_logic_one group_path
  }
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
                    all_inputs all_outputs all_clocks all_registers}
  variable scripting {set lappend append incr unset for foreach}
  variable output {}
  variable blank 0
}

proc handoff::line {text} {
  variable output
  variable blank
  if {$text eq ""} {
    if {!$blank && [llength $output]} {
      lappend output ""
    }
    set blank 1
    return
  }
  lappend output $text
  set blank 0
}

# Splits a script into comments, blank lines and whole commands.
proc handoff::split_script {text} {
  set items {}
  set pending ""
  foreach row [split $text \n] {
    if {$pending ne ""} {
      append pending \n $row
    } elseif {[string trim $row] eq ""} {
      lappend items blank ""
      continue
    } elseif {[string index [string trim $row] 0] eq "#"} {
      lappend items comment [string trim $row]
      continue
    } else {
      set pending $row
    }
    if {[info complete $pending\n]} {
      lappend items command [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "unfinished command: $pending"
  }
  return $items
}

# Object handles in a word become queries by name.
proc handoff::render {word} {
  set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
             LibertyCell get_lib_cells}
  set names {}
  set query ""
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      if {$query ne ""} {
        error "mixed objects and words in: $word"
      }
      return [list $word]
    }
    if {![dict exists $kinds $kind]} {
      error "no query for an object of kind $kind"
    }
    set next [dict get $kinds $kind]
    if {$query ne "" && $next ne $query} {
      error "objects of several kinds in one word: $word"
    }
    set query $next
    if {$kind eq "LibertyCell"} {
      lappend names [get_name [get_property $item library]]/[get_name $item]
    } elseif {$kind eq "Clock"} {
      lappend names [get_name $item]
    } else {
      lappend names [get_full_name $item]
    }
  }
  if {$query eq ""} {
    return [list $word]
  }
  return "\[$query [list [lsort -dictionary $names]]\]"
}

proc handoff::name_of {clock} {
  if {[regexp {_p_Clock$} $clock]} {
    return [get_name $clock]
  }
  return $clock
}

proc handoff::edge_time {clock} {
  sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
}

# The clock reconvergence credit on the worst path through a port, in the
# session's time unit; zero where no path is timed.
proc handoff::credit {direction port side} {
  set paths [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  sta::time_sta_ui [[lindex $paths 0] crpr]
}

# A port delay counted from a register's clock arrival becomes a plain delay
# against the ideal clock edge.
proc handoff::port_delay {command words} {
  set clock ""
  set reference ""
  set sides {}
  set add ""
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [name_of [lindex $words [incr index]]] }
      -reference_pin { set reference [lindex $words [incr index]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -add_delay { set add " -add_delay" }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          error "$command $word is not carried into a stand-alone SDC"
        }
        lappend rest $word
      }
    }
  }
  if {[llength $rest] != 2 || $clock eq ""} {
    error "$command needs a clock, a delay and its ports: $words"
  }
  lassign $rest delay objects
  if {![llength $sides]} {
    set sides {max min}
  }
  if {$reference eq ""} {
    foreach side $sides {
      line "$command -clock $clock -$side $delay$add [render $objects]"
    }
    return
  }

  # An input launches at the reference register's late arrival for setup
  # and its early one for hold, and an output is captured the other way round.
  set direction [expr {$command eq "set_input_delay" ? "from" : "to"}]
  set edge [edge_time $clock]
  set ports {}
  foreach port $objects {
    if {![regexp {_p_Port$} $port]} {
      error "$command with a reference pin names [get_full_name $port], which is no port"
    }
    lappend ports [list [get_full_name $port] $port]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    foreach side $sides {
      set arrival_side [expr {($direction eq "from") == ($side eq "max") ? "max" : "min"}]
      set arrival [expr {[get_property $reference arrival_${arrival_side}_rise] - $edge}]
      set credit [credit $direction $port $side]
      if {$direction eq "from"} {
        set value [expr {$delay + $arrival - $credit}]
      } else {
        set value [expr {$delay - $arrival - $credit}]
      }
      line [format "%s -clock %s -%s %.4f%s \[get_ports %s\]" $command $clock $side $value $add [list $name]]
    }
  }
}

proc handoff::constraint {text} {
  variable queries
  regexp {^(\S+)} $text -> name
  set plain [expr {[string first "\$" $text] < 0 && [string first "\{*\}" $text] < 0}]
  foreach {call name_called} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $text] {
    if {$name_called ni $queries} {
      set plain 0
    }
  }
  if {[string first ";" $text] >= 0} {
    error "several commands on one line: $text"
  }
  if {$plain} {
    foreach row [split $text \n] {
      line [string trim $row]
    }
    return
  }
  if {$name in {set_input_delay set_output_delay}} {
    port_delay $name [uplevel #0 "list [string range $text [string length $name] end]"]
    return
  }
  set words [uplevel #0 "list [string range $text [string length $name] end]"]
  line [join [concat $name [lmap word $words {render $word}]]]
}

proc handoff::walk {text} {
  variable constraints
  variable scripting
  foreach {kind item} [split_script $text] {
    switch -- $kind {
      blank { line "" }
      comment { line $item }
      command {
        regexp {^(\S+)} $item -> name
        if {$name eq "source"} {
          propagated
        } elseif {$name eq "if"} {
          walk [string trim [branch $item]]
        } elseif {$name in $scripting} {
          if {$name in {for foreach}} {
            foreach command $constraints {
              if {[regexp "\\m$command\\M" [lindex $item end]]} {
                error "a loop sets constraints, which is not carried: $item"
              }
            }
          }
          uplevel #0 $item
          if {[regexp {^set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]$} $item -> variable clock]} {
            reference_note $clock [uplevel #0 [list set $variable]]
          }
        } elseif {$name in $constraints} {
          constraint $item
        } else {
          error "$name is not carried into a stand-alone SDC: $item"
        }
      }
    }
  }
}

# The body of an if command that the timer took.
proc handoff::branch {item} {
  set words [lrange $item 1 end]
  while {[llength $words]} {
    set words [lassign $words condition]
    if {[lindex $words 0] eq "then"} {
      set words [lrange $words 1 end]
    }
    set words [lassign $words body]
    if {[uplevel #0 [list expr $condition]]} {
      return $body
    }
    switch -- [lindex $words 0] {
      elseif { set words [lrange $words 1 end] }
      else { return [lindex $words 1] }
      "" { return "" }
      default { error "cannot read: $item" }
    }
  }
  return ""
}

# The procedure file that the project SDC sources propagates every clock
# once the tree is built, so the stand-alone SDC propagates them itself.
proc handoff::propagated {} {
  set clocks [lsort [lmap clock [all_clocks] {
    if {![get_property $clock is_propagated]} continue
    get_name $clock
  }]]
  if {[llength $clocks]} {
    line "set_propagated_clock \[get_clocks [list $clocks]\]"
  }
  line "# Port delays are resolved at [string toupper $::corner] against the routed clock tree. Each holds"
  line "# its budget, the clock's arrival at the register named below and the clock"
  line "# reconvergence credit of the port's worst path, to keep the slack that the"
  line "# project constraints give every port."
}

proc handoff::reference_note {clock words} {
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    line "# $clock budgets count from its ideal edge."
    return
  }
  set reference [lindex $words $at+1]
  set edge [edge_time $clock]
  line [format "# %s reaches %s at %.1f ps early and %.1f ps late." $clock [get_full_name $reference] \
    [expr {[get_property $reference arrival_min_rise] - $edge}] \
    [expr {[get_property $reference arrival_max_rise] - $edge}]]
}

# STAND-ALONE CONSTRAINTS
set source [open $project_sdc]
set text [read $source]
close $source
handoff::walk $text

set written [open $::env(HANDOFF_SDC).new w]
puts $written [string trimright [join $handoff::output \n]]
close $written
file rename -force $::env(HANDOFF_SDC).new $::env(HANDOFF_SDC)
puts "wrote $::env(HANDOFF_SDC) for $level, mode $mode, corner $corner"
