suppress_msg 1212

# STAGES
# Each stage is named by the registers it ends in, from the tile RTL. Input
# registers, control, the C row and the reset copy are left out: their paths
# start at the pins or carry no arithmetic.
set stages {
  "score select"         {^g_score_lane\[\d+\]\.u_lane\.select_}
  "score product"        {^g_score_lane\[\d+\]\.u_lane\.product(_shift|_sign)?\M}
  "score alignment"      {^g_score_lane\[\d+\]\.u_lane\.aligned\M}
  "slice sum"            {^u_score_reduce\.sum\M}
  "score magnitude"      {^u_score_reduce\.u_round\.abs_}
  "score normalize"      {^u_score_reduce\.u_round\.normal_}
  "score rounding"       {^u_score_reduce\.score\M}
  "bound of E"           {^u_row_accum\.(bound_\w+|exponent|exponent_valid)\M}
  "X product"            {^g_out_lane\[\d+\]\.u_lane\.product(_shift|_sign)?\M}
  "aligned term"         {^g_out_lane\[\d+\]\.u_lane\.term\M}
  "accumulators"         {^u_row_accum\.g_slice\[\d+\]\.bank\M}
  "conversion magnitude" {^u_row_output\.g_lane\[\d+\]\.u_round\.abs_}
  "conversion normalize" {^u_row_output\.g_lane\[\d+\]\.u_round\.normal_}
  "output buffer"        {^u_row_output\.g_buffer\[\d+\]\.buffer_slice\M}
  "drain output"         {^u_row_output\.dr_data\M}
}

# DESIGN AT SS
source [file join [file dirname [info script]] sta_checks.tcl]
require_inputs {CHECK_NETLIST CHECK_SPEF CHECK_SDC SS_LIBS} {}
require_inputs {} [concat $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC) $::env(SS_LIBS)]
puts "netlist     $::env(CHECK_NETLIST)"
puts "parasitics  $::env(CHECK_SPEF)"
puts "constraints $::env(CHECK_SDC)"

foreach library $::env(SS_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_whole ssd_tile

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
require_parasitics

set clock [get_clocks clk]
if {![get_property $clock is_propagated]} {
  error "clk is not propagated"
}
set period [get_property $clock period]
set limit [expr {0.25 * $period}]

# ENDPOINTS BY STAGE
set registers [all_registers -cells]
set members [dict create]
set outside [dict create]
set grouped 0
foreach cell $registers {
  set name [get_full_name $cell]
  set hits 0
  foreach {stage pattern} $stages {
    if {[regexp $pattern $name]} {
      dict lappend members $stage $cell
      incr hits
    }
  }
  if {$hits > 1} {
    error "$name falls in $hits stages"
  }
  if {!$hits} {
    set group [lindex [split $name .] 0]
    if {[string match in_* $group]} {
      set group in_*
    }
    dict incr outside [regsub {(\[\d+\]|\$).*$} $group ""]
  }
  incr grouped $hits
}

set empty {}
foreach {stage pattern} $stages {
  if {![dict exists $members $stage]} {
    lappend empty $stage
  }
}
if {[llength $empty]} {
  error "no register matches the stages: [join $empty {, }]"
}

# WORST PATH OF EACH STAGE
# A register whose data input is tied has no path, and is counted apart.
puts ""
puts [format "%-22s %9s %6s %14s %16s" stage endpoints tied "worst slack ps" "worst arrival ps"]
set worst_slacks {}
foreach {stage pattern} $stages {
  set pins [get_pins -of_objects [dict get $members $stage] -filter "name == D"]
  set count [llength $pins]
  if {$count != [llength [dict get $members $stage]]} {
    error "$stage: [llength [dict get $members $stage]] registers but $count D pins"
  }
  set tied 0
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    }
  }
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] != $count - $tied} {
    error "$stage: [llength $paths] of [expr {$count - $tied}] untied endpoints have a timed path"
  }
  set slack Inf
  set arrival -Inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
    set arrival [expr {max($arrival, [get_property [lindex [get_property $path points] end] arrival])}]
  }
  lappend worst_slacks $slack
  puts [format "%-22s %9d %6d %14.1f %16.1f" $stage $count $tied $slack $arrival]
}

set spread [expr {[tcl::mathfunc::max {*}$worst_slacks] - [tcl::mathfunc::min {*}$worst_slacks]}]
puts ""
puts [format "registers   %d in %d stages, %d outside them" $grouped [expr {[llength $stages] / 2}] \
  [expr {[llength $registers] - $grouped}]]
set groups [lmap {group count} $outside {format "%s %d" $group $count}]
puts "outside     [join [lsort $groups] {, }]"
puts [format "spread      %.1f ps of worst slack, limit %.1f ps (25%% of %.1f ps)" $spread $limit $period]
if {$spread > $limit} {
  puts "FAIL stage balance"
  exit 1
}
puts "PASS stage balance"
