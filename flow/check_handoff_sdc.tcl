source flow/handoff_design.tcl
require_inputs {CHECK_SDC CHECK_FIGURES} $::env(CHECK_SDC)
set sdc $::env(CHECK_SDC)
set project_figures [expr {[info exists ::env(CHECK_PROJECT_FIGURES)] ? $::env(CHECK_PROJECT_FIGURES) : ""}]
set failures {}

# STAND-ALONE TEXT
# The hand-off SDC may name no file, variable or procedure of this machine.
if {$project_figures ne ""} {
  require_inputs {} $project_figures
  set file [open $sdc]
  set number 0
  foreach row [split [read $file] \n] {
    incr number
    if {[regexp {^\s*#} $row]} {
      continue
    }
    if {[regexp {^\s*source\s|\$(::|\{|[A-Za-z])|::env|_arrival\M|(^|[\s\{\"])/[A-Za-z_]} $row]} {
      lappend failures "$sdc:$number is not plain SDC: $row"
    }
  }
  close $file
}

# CONSTRAINTS
# Every warning while the hand-off SDC is read fails the check, above all a
# query that matches nothing. The project SDC is read as sign-off reads it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
  lappend failures "$sdc stops: $message"
}
foreach row [split $said \n] {
  if {[regexp -nocase {warning} $row] && ($project_figures ne "" || [regexp {not found} $row])} {
    lappend failures "$sdc: $row"
  }
}
if {$failed} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}

# SLACK
# The worst slack of each side, of every endpoint and through every port.
proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

set figures [dict create]
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $side path"
  }
  dict set figures worst $side [ps [[lindex $paths 0] slack]]

  set ends [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [ps [$path slack]]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  dict set figures endpoint $side $ends

  set ports [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] [get_property $port slack_$side]
  }
  dict set figures port $side $ports
}

# UNCONSTRAINED ENDPOINTS
# An unread input drives nothing, and the timer lists its port as an
# endpoint. It is counted apart, and every other entry fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set said [sta::redirect_string_end]
set unconstrained {}
set unread {}
set listed 0
foreach row [split $said \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $row -> listed]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $row -> name]} {
    set port [get_ports -quiet $name]
    set net [expr {$port eq "" ? "" : [get_nets -quiet $name]}]
    if {$port ne "" && [get_property $port direction] eq "input"
        && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
    continue
  }
  if {[string trim $row] ne ""} {
    error "cannot read the unconstrained endpoint report at: $row"
  }
}
if {$listed != [llength $unconstrained] + [llength $unread]} {
  error "$listed unconstrained endpoints reported, [expr {[llength $unconstrained] + [llength $unread]}] listed"
}
puts "unconstrained endpoints: [llength $unconstrained], unread inputs: [llength $unread]"
if {$project_figures ne ""} {
  foreach name [lrange $unconstrained 0 9] {
    lappend failures "unconstrained endpoint $name"
  }
  if {[llength $unconstrained] > 10} {
    lappend failures "[expr {[llength $unconstrained] - 10}] more unconstrained endpoints"
  }
}

set file [open $::env(CHECK_FIGURES) w]
puts $file [list unconstrained [llength $unconstrained]]
foreach side {max min} {
  puts $file [list worst $side [dict get $figures worst $side]]
  foreach kind {endpoint port} {
    dict for {name slack} [dict get $figures $kind $side] {
      puts $file [list $kind $side $name $slack]
    }
  }
}
close $file
puts [format "%s %s %s: worst setup %.1f ps, worst hold %.1f ps, %d and %d endpoints, %d ports" \
  $level $mode $corner [dict get $figures worst max] [dict get $figures worst min] \
  [dict size [dict get $figures endpoint max]] [dict size [dict get $figures endpoint min]] \
  [dict size [dict get $figures port max]]]

# AGAINST THE PROJECT SDC
# Same netlist, parasitics and libraries, read by this script with the
# project SDC. Every slack must agree within 1 ps.
if {$project_figures ne ""} {
  set expected [dict create]
  set file [open $project_figures]
  foreach row [split [string trimright [read $file]] \n] {
    switch -- [lindex $row 0] {
      unconstrained { }
      worst { dict set expected worst [lindex $row 1] [lindex $row 2] }
      endpoint - port { dict set expected [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 3] }
      default { error "cannot read $project_figures at: $row" }
    }
  }
  close $file

  proc differ {expected found} {
    if {$expected eq $found} {
      return 0
    }
    if {[string is double -strict $expected] && [string is double -strict $found]} {
      return [expr {abs($expected - $found) > 1.0}]
    }
    return [expr {$expected ne $found}]
  }

  set compared 0
  foreach side {max min} {
    set label [expr {$side eq "max" ? "setup" : "hold"}]
    set project [dict get $expected worst $side]
    set found [dict get $figures worst $side]
    puts [format "worst %-5s project %10.4f ps   hand-off %10.4f ps" $label $project $found]
    if {[differ $project $found]} {
      lappend failures "worst $label slack $found ps against $project ps with the project SDC"
    }
    foreach kind {endpoint port} {
      set ours [dict get $figures $kind $side]
      set theirs [dict get $expected $kind $side]
      set misses 0
      dict for {name slack} $theirs {
        incr compared
        if {![dict exists $ours $name]} {
          set note "$kind $name has no $label path with the hand-off SDC"
        } elseif {[differ $slack [dict get $ours $name]]} {
          set note "$kind $name $label slack [dict get $ours $name] ps against $slack ps"
        } else {
          continue
        }
        if {[incr misses] <= 10} {
          lappend failures $note
        }
      }
      dict for {name slack} $ours {
        if {![dict exists $theirs $name] && [incr misses] <= 10} {
          lappend failures "$kind $name has a $label path only with the hand-off SDC"
        }
      }
      if {$misses > 10} {
        lappend failures "[expr {$misses - 10}] more ${kind}s differ in $label slack"
      }
    }
  }
  puts "$compared slacks compared with the project SDC"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
if {$project_figures ne ""} {
  puts "PASS $sdc"
}
