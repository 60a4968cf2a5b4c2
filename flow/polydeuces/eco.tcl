set stage eco
set previous_stage 6_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]
source [file join [file dirname [info script]] .. common top_regions.tcl]

# Loads and slews on the extracted wires of the final route. Sign-off times the slow corner with 12% more
# capacitance than these rules give, and the repairs of the route stage are followed by others that move
# wires, so a few long nets ended over their limits there. The repair keeps the route stage's margin on
# both.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/6_eco.spef
puts "parasitics: [read_spef_inside $out/6_eco.spef] port nets left out"
remove_fillers
global_route -start_incremental
repair_design_test_pins -cap_margin $repair_cap_margin -slew_margin $repair_cap_margin
puts "regions: [join_region_inliers] cells joined"
detailed_placement
global_route -end_incremental
filler_placement $fill_masters
global_connect
detailed_route -output_drc $out/6_eco.drc.rpt -verbose 1

# Antenna repair on the routed database. The repairs after the first detailed route reroute nets, and a
# net may then break a ratio that its diodes met before. Each round adds diodes where the check finds a
# violation and routes the changed nets again.
set violations [check_antennas -report_file $out/6_eco.antenna_before.rpt]
puts "eco: $violations antenna nets after routing"
for {set round 1} {$violations > 0 && $round <= $antenna_eco_rounds} {incr round} {
  remove_fillers
  repair_antennas $antenna_master -ratio_margin $antenna_margin
  detailed_placement
  filler_placement $fill_masters
  global_connect
  detailed_route -output_drc $out/6_eco.drc.rpt -verbose 1
  set violations [check_antennas -report_file $out/6_eco.antenna.rpt]
  puts "eco: round $round leaves $violations antenna nets"
}
if {$violations > 0} {
  flow_fail "$violations antenna nets left after $antenna_eco_rounds rounds"
}
check_antennas -report_file $out/6_eco.antenna.rpt

write_db $out/6_eco.odb
write_def $out/6_eco.def
