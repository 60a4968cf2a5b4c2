# Flat timing of the chip: the top's and the partition's final netlists in one session, each copy of
# the partition with its own parasitics, so that paths through the partitions' registers and the two
# clock trees are timed as one design. One corner and one mode a session.
set top_dir $::env(FLAT_TOP_DIR)
set span_dir $::env(FLAT_SPAN_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc flat_fail {message} {
  puts "FLAT FAIL $message"
  exit 1
}

# libraries of the corner; the kit's fast SRAM view is at -55 C
set views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  flat_fail "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view pad_view sram_view
foreach library [list $platform/lib/sg13g2_stdcell_$cell_view.lib $platform/lib/sg13g2_io_$pad_view.lib \
                   $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_view.lib] {
  if {![file exists $library]} {
    flat_fail "missing library $library"
  }
  read_liberty $library
}

# both netlists, the partition as a module of the top
foreach file [list $span_dir/layout/final.v $top_dir/layout/final.v $top_dir/parasitics/$corner.spef \
                $span_dir/parasitics/$corner.spef] {
  if {![file exists $file]} {
    flat_fail "missing $file"
  }
}
read_verilog $span_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design polydeuces
read_spef $top_dir/parasitics/$corner.spef
foreach instance {u_span_west u_span_east} {
  read_spef -path $instance $span_dir/parasitics/$corner.spef
}

# constraints of the mode, with the clocks as built
set sdc_mode $mode
read_sdc constraints/polydeuces.sdc
set_propagated_clock [all_clocks]

# worst slack in ns (the timer gives seconds)
report_parasitic_annotation
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report.electrical.rpt
set summary [format "FLAT %s %s setup %.3f ns hold %.3f ns" $mode $corner $setup $hold]
puts $summary
set channel [open $report.txt w]
puts $channel $summary
close $channel
if {$setup < 0 || $hold < 0} {
  flat_fail "$mode $corner: negative slack"
}
puts "FLAT PASS $mode $corner"
