# The unit of a pin or port: the first level of its flattened instance name.
proc unit_of {pin} {
  set parts [split $pin /]
  if {[llength $parts] == 1} {
    return port
  }
  return [lindex [split [lindex $parts 0] .] 0]
}

# Slack, paths, area and the failing endpoints by unit, for one stage.
proc timing_report {folder stage} {
  report_worst_slack -max -digits 1 > $folder/$stage.wns.rpt
  report_worst_slack -min -digits 1 >> $folder/$stage.wns.rpt
  report_tns -digits 1 >> $folder/$stage.wns.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $folder/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/$stage.hold.rpt
  report_design_area > $folder/$stage.area.rpt
  report_cell_usage -verbose >> $folder/$stage.area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/$stage.electrical.rpt

  set units [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set from [unit_of [get_full_name [get_property $end startpoint]]]
    set to [unit_of [get_full_name [get_property $end endpoint]]]
    set slack [get_property $end slack]
    set count 0
    set worst $slack
    if {[dict exists $units "$from $to"]} {
      lassign [dict get $units "$from $to"] count worst
    }
    dict set units "$from $to" [list [incr count] [expr {min($worst, $slack)}]]
  }

  set report [open $folder/$stage.units.rpt w]
  puts $report [format "%-20s %-20s %9s %9s" start end endpoints "worst ps"]
  set rows [lmap {key value} $units {concat $key $value}]
  foreach row [lsort -real -index 3 $rows] {
    lassign $row from to count worst
    puts $report [format "%-20s %-20s %9d %9.1f" $from $to $count $worst]
  }
  close $report
}
