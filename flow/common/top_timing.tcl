# Timing of every scene, by path group: the worst ends of each group, the worst path of each in full, and
# one summary line a scene.
proc report_scenes {prefix scenes} {
  set summary [open $prefix.slack.rpt w]
  foreach scene $scenes {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    puts $summary [format "%-12s setup %8.3f  hold %8.3f" $scene $setup $hold]
    report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $prefix.$scene.ends.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -format end >> $prefix.$scene.ends.rpt
    report_checks -scenes $scene -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3 \
      > $prefix.$scene.paths.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 1 -digits 3 >> $prefix.$scene.paths.rpt
  }
  close $summary
}

# worst slack of one scene (ns), from its worst path
proc scene_slack {scene min_max} {
  set ends [find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    flow_fail "scene $scene has no $min_max path"
  }
  expr {[[lindex $ends 0] slack] * 1e9}
}

# Reads a SPEF file for timing without the nets of the chip's ports. Extraction counts the metal of the bond
# pad and of the pad cell's pin as wire on each of these nets, about 1.6 pF, which the pad's Liberty pin
# already holds and sign-off does not extract. Kept, it put 1.0 ns on every port at the slow corner.
proc read_spef_inside {spef} {
  set input [open $spef]
  set output [open $spef.inside w]
  set block ""
  set port 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set block [list $line]
      set port 0
    } elseif {$block ne ""} {
      lappend block $line
      if {[string match {\*P *} $line]} {
        set port 1
      }
      if {$line eq "*END"} {
        if {$port} {
          incr dropped
        } else {
          puts $output [join $block "\n"]
        }
        set block ""
      }
    } else {
      puts $output $line
    }
  }
  close $input
  close $output
  if {$dropped == 0} {
    flow_fail "$spef holds no net of a port"
  }
  read_spef $spef.inside
  return $dropped
}

# Design repair with the test pins free in every mode. Each mode holds scan_en and test_mode by case
# analysis (1 in shift, 0 otherwise), and repairs leave a constant net alone, so their trees would keep
# whatever slew the timing repairs and region moves left them. Sign-off judges slew on them all the same.
proc repair_design_test_pins {args} {
  set pins [get_ports {scan_en test_mode}]
  foreach mode $::timed_modes {
    set_mode $mode
    unset_case_analysis $pins
  }
  repair_design {*}$args
  foreach mode $::timed_modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $pins
  }
  set_mode func
}
