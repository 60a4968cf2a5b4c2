set stage finish
set previous_stage 5_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
use_extraction_rules $rcx_rules

# timing repair on extracted wires, at both corners and in both modes
extract_parasitics -for_timing
report_stage $out/6_finish_routed $scenes

# The routed repair mends only limits that are broken, without the margin, so loads and slews within the
# margin of their limits are repaired here and the nets they touch routed again.
global_route -start_incremental
repair_design -cap_margin $limit_margin -slew_margin $limit_margin
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -droute_time_limit $route_time_limit
extract_parasitics -for_timing

# Setup keeps 0.3 ns in hand for sign-off's slow extraction, which has 12% more capacitance than these
# rules and costs the long wires into the SRAMs about 0.18 ns.
repair_after_route 0.3 $hold_margin $limit_margin $limit_margin

# fill, without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $supply_check_options

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/6_finish.odb
write_def $out/6_finish.def
write_verilog $out/final.v

# checks
detailed_route -check_only -output_drc $out/6_finish.drc.rpt
set report [open $out/6_finish.drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set wiring [check_wiring]
set antennas [check_antennas -report_file $out/6_finish.antenna.rpt]
set checks [open $out/6_finish.checks.rpt w]
puts $checks "router markers $markers"
puts $checks "wiring faults $wiring"
puts $checks "antenna violations $antennas"
close $checks

# final timing
extract_parasitics -for_timing
report_stage $out/6_finish $scenes
report_clock_skew > $out/6_finish.skew.rpt
report_clock_latency >> $out/6_finish.skew.rpt
foreach {name count} [list "router markers" $markers "wiring faults" $wiring "antenna violations" $antennas] {
  if {$count ne "0"} {
    flow_fail "$count $name"
  }
}
