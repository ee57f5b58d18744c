# Worst setup and hold slack, and their total negative slack, at each corner.
proc corner_report {file} {
  set report [open $file w]
  puts $report [format "%-6s %10s %10s %10s %10s" corner "setup ps" "setup tns" "hold ps" "hold tns"]
  foreach corner {ss ff} {
    set figures {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      # The worst slack of all path groups: find_timing_paths alone gives
      # the worst path of the first group only.
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]
      set total 0.0
      foreach end $ends {
        set slack [get_property $end slack]
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
      lappend figures [format %.1f $worst] [format %.1f $total]
    }
    puts $report [format "%-6s %10s %10s %10s %10s" $corner {*}$figures]
  }
  close $report
}
