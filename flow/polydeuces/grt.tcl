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
repair_design_test_pins -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "regions: [join_region_feeders] cells joined"
detailed_placement
# the test pins' buffers where the regions put them
repair_design_test_pins -cap_margin $repair_cap_margin
puts "regions: [join_region_inliers] cells joined"
detailed_placement
# The design repair after legalization strings buffers on long reset and scan nets, some of them on timed
# paths, so setup and hold are repaired once more. This pass neither removes buffers nor sizes cells down,
# which would give drivers back loads over their limit.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $hold_margin
puts "regions: [join_region_feeders] cells joined"
detailed_placement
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
