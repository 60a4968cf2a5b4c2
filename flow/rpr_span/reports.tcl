# Slack of each scene in one summary, and the worst paths of each scene by path group.
proc report_stage {prefix scenes} {
  set summary [open $prefix.slack.rpt w]
  foreach scene $scenes {
    set line [format "%-24s" $scene]
    foreach min_max {max min} label {setup hold} {
      set paths [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        flow_fail "scene $scene has no $label path"
      }
      append line [format "  %s %8.3f" $label [expr {[[lindex $paths 0] slack] * 1e9}]]
    }
    puts $summary $line
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format end > $prefix.$scene.ends.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format end >> $prefix.$scene.ends.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 \
      > $prefix.$scene.paths.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 >> $prefix.$scene.paths.rpt
  }
  close $summary
  report_tns > $prefix.limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.limits.rpt
  report_design_area >> $prefix.limits.rpt
}
