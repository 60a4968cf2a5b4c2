set stage grt
set previous_stage 4_cts
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]
source [file join [file dirname [info script]] .. common top_antennas.tcl]
source [file join [file dirname [info script]] .. common top_regions.tcl]

# diodes at the partitions' inputs
puts "antennas: [add_partition_antennas $partition_master $antenna_master $macro_halo] cells at the partitions"
detailed_placement
global_connect

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/5_grt.congestion.rpt -verbose

# repair on the routes
estimate_parasitics -global_routing
report_scenes $out/5_grt_before $scenes
global_route -start_incremental
repair_and_legalize -cap_margin $repair_cap_margin
global_route -end_incremental

# antennas of the top's own nets
repair_antennas $antenna_master -ratio_margin $antenna_margin
check_antennas -report_file $out/5_grt.antenna.rpt

# reports
estimate_parasitics -global_routing
report_scenes $out/5_grt $scenes
write_guides $out/5_grt.guide
write_db $out/5_grt.odb
write_def $out/5_grt.def
