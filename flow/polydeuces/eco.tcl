set stage eco
set previous_stage 6_route
source [file join [file dirname [info script]] setup.tcl]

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
