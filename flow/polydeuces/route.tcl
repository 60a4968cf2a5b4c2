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
repair_and_legalize -cap_margin $repair_cap_margin
global_route -end_incremental
filler_placement $fill_masters
global_connect
detailed_route -output_drc $out/6_route.drc.rpt -verbose 1
check_antennas -report_file $out/6_route.antenna.rpt

write_db $out/6_route.odb
write_def $out/6_route.def
