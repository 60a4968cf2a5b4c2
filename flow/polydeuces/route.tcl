set stage route
set previous_stage 5_grt
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common top_timing.tcl]
source [file join [file dirname [info script]] .. common top_regions.tcl]

# fillers, placed ahead of detailed routing
filler_placement $fill_masters
global_connect

# detailed route
detailed_route -output_drc $out/6_route.drc.rpt -verbose 1

# repair on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/6_route.spef
puts "parasitics: [read_spef_inside $out/6_route.spef] port nets left out"
report_scenes $out/6_route_before $scenes
remove_fillers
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
filler_placement $fill_masters
global_connect
detailed_route -output_drc $out/6_route.drc.rpt -verbose 1
check_antennas -report_file $out/6_route.antenna.rpt

write_db $out/6_route.odb
write_def $out/6_route.def
