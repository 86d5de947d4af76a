# Worst and total negative slack per clock and for the bounded crossings
proc timing_report {file corner side} {
  set report [open $file w]
  puts $report [format "%-12s %10s %12s %9s" group wns_ps tns_ps failing]
  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  lappend groups {path delay}
  foreach group $groups {
    set paths [find_timing_paths -path_group [list $group] -corner $corner -path_delay $side \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set wns ""
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$wns eq ""} {
      if {$side eq "min" && $group eq "path delay"} {
        continue
      }
      error "timing report: no $side paths in group $group"
    }
    puts $report [format "%-12s %10.1f %12.1f %9d" [string map {" " _} $group] $wns $tns $failing]
  }
  close $report
  puts [exec cat $file]
}

# A stage's closing reports: slack tables, worst paths and clock skew
proc stage_reports {stage} {
  global flow_out
  timing_report $flow_out/reports/${stage}_setup.txt slow max
  timing_report $flow_out/reports/${stage}_hold.txt fast min
  report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded \
    > $flow_out/reports/${stage}_paths.txt
  report_checks -corner fast -path_delay min -group_path_count 1 -format full_clock_expanded \
    > $flow_out/reports/${stage}_hold_paths.txt
  report_clock_skew -setup -corner slow
  report_clock_skew -hold -corner fast
  report_design_area
}

# Worst hold slack at each corner, for the log of a repair
proc hold_by_corner {label} {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
    puts [format "hold %s: %s corner worst %.1f ps" $label $corner [get_property $path slack]]
  }
}
