set stage route
set previous_stage 4_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $out/5_route_global $scenes

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $out/5_route.drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit -verbose 1
write_db $out/5_route.odb
write_def $out/5_route.def
